# Every flop becomes its muxed-D scan twin (dfxtp to sdfxtp, dfrtp to sdfrtp
# and so on) under the same name. The masters differ in their pins, so a new
# instance takes over the nets and the old one is removed. Until the chains are
# stitched, each scan data input reads its own flop's output.
proc swap_scan_flops {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^sky130_fd_sc_hd__(e?df\w+)$} [$master getName] -> flop]} {
      continue
    }
    set twin [$db findMaster sky130_fd_sc_hd__s$flop]
    if {$twin eq "NULL"} {
      error "no scan twin for [$master getName] ([$inst getName])"
    }
    set name [$inst getName]
    set scan_inst [odb::dbInst_create $block $twin ${name}_scan]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$iterm isSpecial]} {
        [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
      }
    }
    [$scan_inst findITerm SCE] connect $enable_net
    set output_net [[$scan_inst findITerm Q] getNet]
    if {$output_net eq "NULL"} {
      set output_net [odb::dbNet_create $block ${name}_scan_q]
      [$scan_inst findITerm Q] connect $output_net
    }
    [$scan_inst findITerm SCD] connect $output_net
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    incr swapped
  }
  puts "swap_scan_flops: $swapped flops now scan flops, enable on $enable_port"
  return $swapped
}

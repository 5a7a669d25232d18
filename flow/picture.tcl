set kit $::env(PDK_ROOT)/sky130A/libs.ref
read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
read_lef $kit/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef
read_lef $kit/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_lef build/trf_lane/views/trf_lane.lef
read_def $::env(PICTURE_DEF)
# Supply straps cover everything at this scale
save_image -display_option {Nets/Power false} -display_option {Nets/Ground false} -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)

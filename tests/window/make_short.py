import sys

# A bench copy whose configuration window closes when the packet's last word
# is taken, not three cycles after its echo: the window check must fail on it.
source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
echo = """    if (value[127] && windows_waiting > 0) begin
      windows_waiting = windows_waiting - 1;
      window_last_cycle = cycle + WINDOW_AFTER_ECHO;
    end
"""
last = """    last_take_cycle = cycle;
"""
if text.count(echo) != 1 or text.count(last) != 1:
    sys.exit("make_short: the bench's window code was not found once")
text = text.replace(echo, "").replace(last, last + """    if (previous_config && word[64] && windows_waiting > 0) begin
      windows_waiting = windows_waiting - 1;
      window_last_cycle = cycle;
    end
""")
open(target, "w").write(text)

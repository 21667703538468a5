# Keep every registered copy of a domain reset (rtl/common/reset_fanout.sv). All copies of a
# set have the same clock, reset and data, so opt_merge would make one register of them
# again and give back the single net of thousands of loads that the copies split.
# Sourced after read_slang, which flattens the design; $::reset_copies is the number of
# copies that the RTL makes, and synthesis stops if the pattern finds any other number.
yosys proc
yosys select -assert-count $::reset_copies w:*.rst_copy %ci1 c:* %i
yosys setattr -set keep 1 w:*.rst_copy %ci1 c:* %i

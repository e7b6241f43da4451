# SLEW TARGET
# The library lets most cells switch in up to 2.5 ns, and repair that stops
# there left long wires behind weak gates: on run5's tree two a22oi_1 stages
# into 0.19 and 0.16 pF took 4.3 ns of a 7.14 ns cycle. Electrical repair
# aims at 40% of each limit instead (1.0 ns for most cells). On that tree it
# resized 706 cells and added 537 buffers, and setup went from -1.09 to
# -0.45 ns at slow.
set ::slew_margin 60

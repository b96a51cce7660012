# The top holds no SRAM, and the partitions' clock pins stay on the tree as
# sinks with their views' insertion delay, so the shared hook moves nothing.
set ::sram_clock_pins {}

# Synthesis sources, include path rtl/include
rtl/top/clock_gen.v
rtl/core/prach_core.v

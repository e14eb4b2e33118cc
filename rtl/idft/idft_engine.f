# IDFT engine sources, include path rtl/include
rtl/idft/idft_bank.v
rtl/idft/idft_queue.v
rtl/idft/idft_twiddles.v
rtl/idft/idft_mult.v
rtl/idft/idft_cmul.v
rtl/idft/idft_butterfly.v
rtl/idft/idft_engine.v

# Timing repair after placement
# The stock step repairs without the list of barred cells, so we set it here.
set_dont_use $::env(DONT_USE_CELLS)

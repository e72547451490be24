# the flow's timing repair after placement reads no cell restrictions of its own
set_dont_use $::env(DONT_USE_CELLS)

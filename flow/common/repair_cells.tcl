# the post-placement repair step reads no cell list of its own
set_dont_use $::env(DONT_USE_CELLS)

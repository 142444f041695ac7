/^ *- g_bank\\\[0\\\]\.u_bank\.u_stash_queue/s/\+ PLACED \( ([0-9]*)[0-9] /+ PLACED ( \19 /

# deliberate bad input: the follower registers ignore the policy register
s/follower_rank5\[s\] <= selector\[PSEL_W-1\] & ~force_mru;/follower_rank5[s] <= selector[PSEL_W-1];/

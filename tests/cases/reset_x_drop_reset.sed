/^      held <= '0;$/d

0,/^( *NEW M5 [0-9]+ \+ SHAPE STRIPE \( )([0-9]+) /s//\1\21 /

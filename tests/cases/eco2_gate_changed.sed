# deliberate bad input: the first AO21 gate of an ECO cone becomes an OA21
0,/^\( *\)AO21x1_\(ASAP7_75t_[LRS]*\) eco2_/s//\1OA21x2_\2 eco2_/

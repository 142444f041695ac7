s/ ( u_slice3 scan_out\[5\] )//

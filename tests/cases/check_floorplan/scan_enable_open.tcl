# One scan flop's enable taken off scan_en
set flop [lindex [insts_of_master SDFH*] 100]
[$flop findITerm SE] disconnect

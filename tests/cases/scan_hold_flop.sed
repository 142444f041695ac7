/\.SE([^)]*),$/{
N
/\n *\.SI(/!b
s/\.SE([^)]*)/.SE(1'b0)/
:rest
n
b rest
}

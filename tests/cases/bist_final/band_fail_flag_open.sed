# Partition netlist with bank 1's BIST fail flag cut from its port
/\.X(mbist_fail\[1\]),/{
  n
  s/\.A([^)]*)/.A(1'b0)/
}

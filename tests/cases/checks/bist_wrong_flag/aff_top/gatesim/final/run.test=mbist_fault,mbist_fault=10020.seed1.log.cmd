cd ../../../../../../.. && build/signoff/aff_top/gatesim/final/obj/bench +verilator+seed+1 +test=mbist_fault +mbist_fault=10020 +period_ns=10 +verilator+rand+reset+2 +verilator+seed+1

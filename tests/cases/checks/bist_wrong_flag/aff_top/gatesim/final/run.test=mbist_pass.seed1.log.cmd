cd ../../../../../../.. && build/signoff/aff_top/gatesim/final/obj/bench +verilator+seed+1 +test=mbist_pass +period_ns=10 +verilator+rand+reset+2 +verilator+seed+1

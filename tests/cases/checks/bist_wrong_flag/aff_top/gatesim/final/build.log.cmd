verilator --timing -DFUNCTIONAL -DUNIT_DELAY= --top-module aff_tb flat.sv models.sv rtl/aff_pkg.sv rtl/aff_band.sv tb/aff_tb.sv

# Lock patch synthesis, with the top's library, script and cell limits

yosys -import

set build $::env(BUILD)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set cell_lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib

read_liberty -lib -overwrite $cell_lib
read_slang --top aff_lock_patch eco/lock_patch.sv
hierarchy -check -top aff_lock_patch
synth -top aff_lock_patch -flatten -noabc
yosys rename -wire -suffix _reg t:*DFF*
opt -purge

# Map registers and logic as the top's synthesis does
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt
set constr_file $build/lock_patch.constr
set constr [open $constr_file w]
puts $constr "set_driving_cell sg13g2_buf_4"
puts $constr "set_load 6.0"
close $constr
abc -script $::env(FLOW_HOME)/scripts/abc_area.script -liberty $cell_lib {*}$dont_use_args -constr $constr_file

# Drop ABC's buffers, since the stage places every cell beside its loads
set buffer_map $build/lock_patch_buffers.v
set file [open $buffer_map w]
foreach size {1 2 4 8 16} {
  puts $file "module sg13g2_buf_$size (input A, output X); assign X = A; endmodule"
}
close $file
techmap -map $buffer_map t:sg13g2_buf_*
opt_clean -purge
hilomap -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO

tee -o $build/reports/lock_patch_check.txt check -assert -mapped
tee -o $build/reports/lock_patch_stat.txt stat -liberty $cell_lib
write_verilog -noattr -noexpr -nohex -nodec $build/lock_patch.v
write_json $build/lock_patch.json

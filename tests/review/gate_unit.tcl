# One unit through synthesis with the flow's clock gate pass, for the review benches
yosys -import

set unit $::env(UNIT)
set sources $::env(SOURCES)
set output $::env(OUTPUT)

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cells $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -lib -overwrite $cells
foreach name {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_liberty -lib -overwrite $kit/sg13g2_sram/lib/${name}_slow_1p08V_125C.lib
}

read_slang --keep-hierarchy --ignore-assertions --top $unit {*}$sources
setattr -unset init
hierarchy -check -top $unit
synth -top $unit -run :fine
synth -top $unit -run fine:check
splitnets
yosys rename -wire {t:*DFF*}
opt_clean

# The flow gates the modules named unit$<instance path>, as read_slang names
# them below a level's top, so the unit takes such a name here.
yosys rename $unit "$unit\$review"
set gated_units [list $unit]
set clock_gate_min 4

# The gate block is taken from flow/synth.tcl itself, so that the bench
# gates exactly as the flow does.
set handle [open flow/synth.tcl]
set flow [read $handle]
close $handle
if {![regexp {\n# clock gates\n(.*?)\n# mapping at the slow corner\n} $flow -> block]} {
  error "flow/synth.tcl has no clock gate block"
}
if {![string match "*clockgate *" $block]} {
  error "the clock gate block of flow/synth.tcl has no clockgate command"
}
eval $block
tee -o [file rootname $output].gates select -list t:sg13g2_slgcp_1

dfflibmap -liberty $cells -dont_use sg13g2_sdf* -dont_use sg13g2_dfrbp_2 -dont_use *lgcp*
opt
abc -liberty $cells -dont_use sg13g2_sdf* -dont_use *lgcp* -dont_use sg13g2_dlygate* -dont_use sg13g2_ebufn* -dont_use sg13g2_einvn*
setundef -zero
opt_clean -purge
flatten
opt_clean -purge
yosys rename "$unit\$review" ${unit}_gated
write_verilog -noattr -noexpr -nohex -nodec $output

# Kirk-PDEC synthesis
yosys -import

set top $::env(DESIGN_NAME)
set period $::env(ABC_CLOCK_PERIOD_IN_PS)

# Read cell and macro views as black boxes
foreach lib $::env(LIB_FILES) {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Read the RTL
puts "synth: reading [llength $::env(VERILOG_FILES)] files, LANES=$::env(LANES)"
read_slang -D SYNTHESIS --keep-hierarchy --top $top -G LANES=$::env(LANES) {*}$::env(VERILOG_FILES)
hierarchy -check -top $top

# Elaborate module by module
# The stock ABC pass inside synth is skipped here, and full adders are left to ABC, because the
# platform's adder cells (FAx1, HAxp5) make slow carry chains at this clock.
synth -top $top -noabc

# Name each flop after its register bit, inside its own module
# Flattening first would let a register take the name of a port that it drives, such as a bank's
# write data, and the register-site script finds registers by their own names.
splitnets
yosys rename -wire -move-to-cell t:\$_*DFF*

# Report the generic cells of each module before flattening
tee -q -o $::env(REPORTS_DIR)/synth_modules.txt stat

# Flatten and name the flops that drive module ports
# Flops are kept while the flattened design is optimized, because opt_merge would otherwise merge the equal
# registers of different modules: it merged the four lane groups' operand_pick registers into one in lane group 3,
# whose output then crossed the strip to the other three groups in the same cycle (-38.5 ps at global route).
setattr -set keep 1 t:\$_*DFF*
flatten
opt -purge
splitnets
yosys rename -wire -move-to-cell t:\$_*DFF*
setattr -unset keep t:\$_*DFF*
opt_dff
opt_clean -purge

# Map flip-flops
set dont_use {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty $::env(DFF_LIB_FILE) {*}$dont_use
opt

# Map logic for the decoder clock, in the thresholds named for mapping
setundef -zero
set liberty {}
set map_liberty {}
foreach lib $::env(LIB_FILES) {
  lappend liberty -liberty $lib
  if {[regexp {_(S?L|R)VT_} $lib -> threshold] && "${threshold}VT" ni $::env(SYNTH_MAP_VT)} continue
  lappend map_liberty -liberty $lib
}
set constraints $::env(OBJECTS_DIR)/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $file "set_load $::env(ABC_LOAD_IN_FF)"
close $file
puts "synth: mapping logic for a $period ps clock"
abc -script $::env(SCRIPTS_DIR)/abc_speed.script {*}$map_liberty {*}$dont_use -constr $constraints -D $period
splitnets
opt_clean -purge

# Tie constants
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Report and write
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$liberty
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
puts "synth: wrote $::env(RESULTS_DIR)/1_2_yosys.v"

# Synthesis

yosys -import

set top $::env(SYNTH_TOP)
set netlist $::env(SYNTH_NETLIST)
set reports $::env(SYNTH_REPORTS)
file mkdir $reports

# Read the slow-corner cell libraries
set liberty_args {}
foreach lib $::env(SYNTH_LIBS) {
  read_liberty -lib -overwrite $lib
  lappend liberty_args -liberty $lib
}

set dont_use {}
foreach pattern $::env(SYNTH_DONT_USE) {
  lappend dont_use -dont_use $pattern
}

# Read the RTL, with black boxes where the level holds a hardened block
set slang_args [list -D SYNTHESIS --ignore-assertions --keep-hierarchy --top $top]
foreach module [expr {[info exists ::env(SYNTH_BLACKBOX)] ? $::env(SYNTH_BLACKBOX) : ""}] {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(SYNTH_RTL)
setattr -unset init
hierarchy -check -top $top

# Keep the units named in SYNTH_KEEP as modules under their own names, flatten everything else
foreach unit [expr {[info exists ::env(SYNTH_KEEP)] ? $::env(SYNTH_KEEP) : ""}] {
  set modules [lsearch -all -inline -regexp [tee -q -s result.string select -list-mod ${unit}*] "^$unit\(\\\$.*\)?\$"]
  if {[llength $modules] != 1} {
    error "SYNTH_KEEP: $unit matches [llength $modules] modules"
  }
  if {[lindex $modules 0] ne $unit} {
    yosys rename [lindex $modules 0] $unit
    chtype -map [lindex $modules 0] $unit
  }
  setattr -mod -set keep_hierarchy 1 $unit
}
synth -flatten -top $top -run :fine -noabc
synth -top $top -run fine: -noabc
chformal -remove
delete t:\$print
renames -wire
opt -purge

# Map registers to the flop library's plain flop, then logic for the clock period
dfflibmap -liberty $::env(SYNTH_FLOP_LIB) {*}$dont_use
opt
setundef -zero

# ABC sees a typical driver and four buffer loads on every port
set constraints [file rootname $netlist].abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $::env(SYNTH_DRIVER)"
puts $file "set_load 3.898"
close $file
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use \
  -constr $constraints -D $::env(SYNTH_ABC_PERIOD_PS)

# Clean up and tie constants
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(SYNTH_TIEHI) -locell {*}$::env(SYNTH_TIELO)
insbuf -buf {*}$::env(SYNTH_BUFFER)

# Report and write
tee -o $reports/1_synth_check.txt check
tee -o $reports/1_synth_stat.txt stat {*}$liberty_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $netlist

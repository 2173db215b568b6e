yosys -import

# INPUTS
# The core files are read as interfaces only, so the shell netlist holds the core as
# one black-box cell and none of its names depend on the core.
set variant $::env(VARIANT)
if {$variant ni {A B}} {
    error "VARIANT must be A or B, not '$variant'"
}
set core_match $::env(CORE_MATCH)
set handle [open $::env(FILE_LIST)]
foreach path [split [read $handle] "\n"] {
    set path [string trim $path]
    if {$path eq "" || [string index $path 0] eq "#"} continue
    if {[string first $core_match $path] >= 0} {
        read_verilog -lib $path
    } else {
        read_verilog $path
    }
}
close $handle

# PARAMETERS
chparam -set VARIANT "\"$variant\"" mtf_top
foreach {name value} $::env(TOP_PARAMS) {
    chparam -set $name $value mtf_top
}

# The core instance drops its VARIANT before elaboration, so the black box is derived
# alike for A and B. Deriving it with its own window size shifts yosys's internal
# numbering and changes how unrelated units are mapped.
setparam -unset VARIANT t:mtf_core
hierarchy -top mtf_top
select -assert-count 1 t:mtf_core

# SYNTHESIS
# Same carry mapping as flow/synth.tcl. Each unit is mapped on its own and flattened
# afterwards, because a flat mapping renames about a quarter of the receivers' cells
# when one small unit changes.
synth_ecp5 -top mtf_top -nowidelut -nodsp -noflatten -run :map_gates
techmap -map flow/ccu2c_alu.v
synth_ecp5 -top mtf_top -nowidelut -nodsp -noflatten -run map_gates:
flatten
opt_clean

tee -o $::env(SYNTH_STAT) stat
write_json $::env(SYNTH_JSON)

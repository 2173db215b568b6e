yosys -import

# INPUTS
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
        read_verilog $path
    }
}
close $handle

# PARAMETERS
chparam -set VARIANT "\"$variant\"" mtf_core

# SYNTHESIS
synth_ecp5 -top mtf_core -nowidelut -nodsp -run :map_gates
techmap -map flow/ccu2c_alu.v
synth_ecp5 -top mtf_core -nowidelut -nodsp -run map_gates: -json $::env(SYNTH_JSON)
tee -o $::env(SYNTH_STAT) stat

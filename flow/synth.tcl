yosys -import

# INPUTS
set variant $::env(VARIANT)
if {$variant ni {A B}} {
    error "VARIANT must be A or B, not '$variant'"
}
set handle [open $::env(FILE_LIST)]
foreach path [split [read $handle] "\n"] {
    set path [string trim $path]
    if {$path eq "" || [string index $path 0] eq "#"} continue
    read_verilog $path
}
close $handle

# PARAMETERS
chparam -set VARIANT "\"$variant\"" mtf_top
foreach {name value} $::env(TOP_PARAMS) {
    chparam -set $name $value mtf_top
}

# SYNTHESIS
# Adders and compares with a constant carry in go onto the carry chain with the
# carry made inside the chain's first cell (flow/ccu2c_alu.v), before the stock
# mapping takes the rest. flow/carry_clean.py then removes the carry ports that
# would make the placer add feed cells.
# The fit instantiates its multipliers. Inference stays off, because it put a
# 12 x 2 constant product of the left word clock's spy collection on a
# MULT18X18D, far from its registers.
synth_ecp5 -top mtf_top -nowidelut -nodsp -run :map_gates
techmap -map flow/ccu2c_alu.v
synth_ecp5 -top mtf_top -nowidelut -nodsp -run map_gates: -json $::env(SYNTH_JSON)
tee -o $::env(SYNTH_STAT) stat

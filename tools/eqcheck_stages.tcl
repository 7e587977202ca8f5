# ============================================================================
# eqcheck_stages.tcl : synthesis again, with the stage dumps as proof hints
# ============================================================================
# Usage, from the repository root:
#   gatesyn tools/eqcheck_stages.tcl TOP OUTPUT_DIR STAGES_DIR
# Runs tools/synth.tcl unchanged but for -stages on its synthesize command.
# The dumps do not change the netlist, so OUTPUT_DIR/TOP.v must equal the
# netlist of synth.tcl byte for byte.

lassign $argv top output_dir stages_dir
if {$stages_dir eq ""} {
    puts stderr "usage: gatesyn tools/eqcheck_stages.tcl TOP OUTPUT_DIR STAGES_DIR"
    exit 2
}

rename synthesize synthesize_without_stages
proc synthesize {args} {
    synthesize_without_stages -stages $::stages_dir {*}$args
}

set argv [list $top $output_dir]
source tools/synth.tcl

# synthesis as in synth.tcl, with the inner stages kept to guide the equivalence proof
lassign $argv out_dir
rename synthesize synthesize_flow
proc synthesize {args} {
  file mkdir $::out_dir/stages
  synthesize_flow {*}$args -stages $::out_dir/stages
}

source [file join [file dirname [info script]] synth.tcl]

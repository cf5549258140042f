[tasks]
proof
bmc

[options]
proof: mode prove
proof: depth 1
bmc: mode bmc
bmc: depth 12
multiclock off

[engines]
proof: smtbmc yices
bmc: abc bmc3

[script]
read_slang sequencer.sv comparator.sv sequencer_mutant.sv discard_miter.sv --top discard_miter
prep -top discard_miter
bmc: setundef -zero -init

[files]
rtl/sequencer.sv
rtl/comparator.sv
tests/formal/discard_miter.sv
sequencer_mutant.sv ${SEQUENCER_MUTANT}

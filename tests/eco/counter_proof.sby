# FRAME_COUNT proof

# Every register starts free, so a pass holds from any start state. Two
# engines prove the same assertions, and the cover task shows that each
# checked case occurs.
[tasks]
prove
pdr
cover

# Every check spans one edge, so k-induction already closes at depth 1.
[options]
prove: mode prove
prove: depth 3
pdr: mode prove
cover: mode cover
cover: depth 3
multiclock off

[engines]
pdr: abc pdr
~pdr: smtbmc yices

[script]
read_slang frame_ctrl.v ctrl_regs.v counter_wrapper.sv --top counter_wrapper
prep -top counter_wrapper

[files]
rtl/frame_ctrl.v
rtl/ctrl_regs.v
counter_wrapper.sv

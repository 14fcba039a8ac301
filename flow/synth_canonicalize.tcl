# SYNTHESIS HOOK (SYNTH_CANONICALIZE_TCL), sourced after the RTL is read.
# Every register stays as the RTL writes it, because Yosys's FSM passes recode
# state registers (the reciprocal's phase) into flops that match no RTL
# register and fail sign-off's rtl check. With hierarchical synthesis the first
# coarse pass runs without SYNTH_ARGS, out of reach of -nofsm, so an encoding
# of "none" on every wire keeps fsm_detect off them in both coarse passes.
setattr -set fsm_encoding {"none"} w:*

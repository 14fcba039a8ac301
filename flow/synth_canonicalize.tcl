# SYNTHESIS HOOK (SYNTH_CANONICALIZE_TCL), sourced after the RTL is read.
# Every register stays as the RTL writes it. Yosys's FSM passes recoded the
# reciprocal's two-bit phase register into three flops, which match no RTL
# register, and sign-off's rtl check then failed all 135 registers of the
# divider (run agg_part_route_4). With hierarchical synthesis the flow runs
# its first coarse pass without SYNTH_ARGS, so -nofsm there never reaches
# that pass; an encoding of "none" on every wire makes fsm_detect pass over
# them in both coarse passes.
setattr -set fsm_encoding {"none"} w:*

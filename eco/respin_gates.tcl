# Each gate: change, spare cell, function, output pin, output net, input connections, loads.
# Sources: register NAME (its Q net), reset NAME (the net on its RESET_B), net NAME, output CELL (a
# gate placed earlier in this list). Loads: functional NAME (every load of the register's Q net but scan
# inputs, past repair buffers), pin INST PIN, keep (the output keeps its net). Inputs not listed stay tied.

# GAP RULE
# Both gap terms read input_gap[k] & strip_above_seed. The mux with A0 tied low is the AND gate of group
# 133, which has an or2 as its logic cell.
set respin_gates {
  {gap_rule spare_133_mux "input_gap[0] & strip_above_seed" X respin_gap_0
    {S {register u_former.strip_above_seed} A1 {register u_former.input_gap[0]}}
    {functional u_former.input_gap[0]}}
  {gap_rule spare_133_nand "~(input_gap[1] & strip_above_seed)" Y respin_gap_1_inverted
    {A {register u_former.input_gap[1]} B {register u_former.strip_above_seed}}
    {}}
  {gap_rule spare_133_inv "input_gap[1] & strip_above_seed" Y respin_gap_1
    {A {output spare_133_nand}}
    {functional u_former.input_gap[1]}}
}

# STICKY EXHAUSTED BIT
# The spare flop of group 134 becomes exhausted_seen, reset with the u_registers flops. Its next state
# is exhausted_step[0] | (exhausted_seen & ~counters_clear); the engine count of one leaves no
# exhausted_step[1] in the netlist.
lappend respin_gates \
  {fit_status spare_134_mux "exhausted_seen & ~counters_clear" X respin_seen_kept
    {S {register u_registers.counters_clear} A0 {output spare_134_flop}}
    {}} \
  {fit_status spare_134_nor "~(exhausted_step[0] | kept)" Y respin_seen_next_inverted
    {A {register u_registers.exhausted_step[0]} B {output spare_134_mux}}
    {}} \
  {fit_status spare_134_inv "exhausted_seen next state" Y respin_seen_next
    {A {output spare_134_nor}}
    {}} \
  {fit_status spare_134_flop "exhausted_seen" Q {}
    {D {output spare_134_inv} RESET_B {reset u_registers.exhausted_fits[0]}}
    {keep}}

# READ PATH
# read_hold[3] loads read_value[3] through an o21ai, whose A2 input carries ~read_value[3] and whose
# other inputs hold the flop when no read is served. The new term is ANDed into A2, so the hold path is
# untouched. _15560_ is the FIT_STATUS word decode (word == 0x00C), found by evaluating every net of the
# read_hold cones over the ten address bits. Both names come from synthesis of the frozen RTL, which every
# base run repeats exactly; the names of repair buffers and their nets change from run to run, so none is
# used here.
lappend respin_gates \
  {fit_status spare_134_nand "~(word == FIT_STATUS & exhausted_seen)" Y respin_status_inverted
    {A {net _15560_} B {output spare_134_flop}}
    {}} \
  {fit_status spare_134_logic "~read_value[3] & ~(word == FIT_STATUS & exhausted_seen)" X respin_read_bit_3_inverted
    {A {pin _49060_ A2} B {output spare_134_nand}}
    {pin _49060_ A2}}

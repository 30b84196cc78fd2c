# Registers whose next state the first ECO changes: the drop counters of
# both directions, causes 0 to 6
u_side_a.u_credit.drop_counter[*]
u_side_b.u_credit.drop_counter[*]

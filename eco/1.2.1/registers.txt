# Registers whose next state the functional ECO changes, by name in the
# synthesized netlists
u_canceller.walk_short
u_canceller.later_steps[*]
u_canceller.earlier_steps[*]

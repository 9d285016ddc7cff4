# Held nets routed again with the changed ones. The whole signoff run of r14c named them in its routing check
# (corner spacing and end-of-line keep-out beside the new wires and cells, and held wires over the shadow flop),
# rules that the router checks against no fixed wiring, so the scratch route and its check could not see them.
net4939
net5641
net11489
net15924
u_config/_0817_
u_config/net6595
u_event_buffer/_044_
u_sorter/net4750
u_sorter/net6414

# Filler cells go in after routing, in the flow's own fill step, because the antenna repair that follows detailed
# routing needs free sites for its diodes. Before routing, cells added by the repairs get their supply pins.
global_connect

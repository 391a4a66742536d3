# laypnr's own commands behind the flow's hooks; a tool without them leaves the hooks undefined

# set_routing_layers -clock holds no net that leads on to registers, so the trunk nets get
# their layers one by one
proc hook_hold_layers {nets layers} {
    set_net_routing -layers [join $layers -] $nets
}

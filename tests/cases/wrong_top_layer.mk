# Flow settings with signals allowed up to M8, which the floorplan check must refuse
export MIN_ROUTING_LAYER := M2
export MAX_ROUTING_LAYER := M8

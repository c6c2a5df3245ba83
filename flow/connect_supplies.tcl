# Supply connections

# Connect the supply pins of the cells that the step added
global_connect

# Supply connections

# Join the cells added by repair and placement to the supply nets
global_connect

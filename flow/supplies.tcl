# Supply connections of added cells

# Join the buffers and other cells added since the power grid to VDD and VSS.
global_connect

# Supply pins of new cells

# Buffers and resized cells added after the power grid join VDD and VSS by the grid's rules
global_connect

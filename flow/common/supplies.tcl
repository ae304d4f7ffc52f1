# Cells that placement, repair and the tree add are not joined to the supply
# nets by themselves. The rules from the power grid are applied again.
global_connect

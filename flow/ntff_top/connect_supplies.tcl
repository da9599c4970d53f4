# Cells that repair and the tree add get their supply pins from the rules stored with the grid
global_connect

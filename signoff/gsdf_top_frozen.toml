# made by make top-change (flow/change/frozen.tcl) and written again by each run: the cells of the start that the change order removed or moved
# This copy was written before the stage had run on the final layout of release 1.1, and lists no cell.
[frozen]
except = [
]

include = ["signoff/zionsville_restart_design.toml", "signoff/zionsville_restart_frozen.toml"]
name = "zionsville-restart"

# ECO GOALS
# From the register difference of the two synthesized netlists (make
# restart-diff), written before the round ran: 3,735 cells to add (23
# flip-flops and 3,712 gates of the changed cones) and at most 2,945 to
# remove. The estimate counts no buffer, because synthesis buffers are not
# copied, so the added cells leave half again for the layout's buffering and
# repairs; resized and moved cells are the repairs' alone.
[[goal]]
figure = "cells_added"
max = 5600

[[goal]]
figure = "cells_removed"
max = 2945

[[goal]]
figure = "cells_resized"
max = 500

[[goal]]
figure = "cells_moved"
max = 500

# The detailed-route hook (drt_post.tcl) steps clock buffers to their SLVT
# twins in the router's own session. The router looks each new master up in
# the libraries that it read when it started, and with SLVT read only in the
# hook the first step stopped with "map::at" (run release4-hook). So the SLVT
# masters are read here, before the router starts.
source flow/rsu_top/route_clock.tcl
read_slvt

# signals stay on M2 to M7 and clocks on M4 to M7, as the platform sets them; M8 was opened to the global router only
set_routing_layers -signal M2-M7 -clock M4-M7

# run top-15's detailed route grew to 49 GB at twelve threads and was stopped by the kernel, so the router runs on
# fewer threads than the stages before it
set_thread_count $::env(TOP_DRT_CORES)

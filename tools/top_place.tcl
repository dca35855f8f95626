# Top placement settings of the router

# Keep port buffers through repair, since sign-off asks for one at every port
set_opt_config -keep_port_buffers 1

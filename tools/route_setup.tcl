# Router settings for the top's clock tree and routing

# Leave out the router's cures against switching neighbours on nets over and into
# hardened blocks, which no limit of sign-off asks for. At ice_top they took 23,000
# buffers at global route, cost 400 ps of setup and kept the wires off the blocks, in
# channels that could not hold them.
set_signoff_parts -noise_cures 0

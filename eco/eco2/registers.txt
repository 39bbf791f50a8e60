# Registers whose next state ECO 2 changes
# The accept states now return to idle when the valids have dropped, so the
# state, the responses and the core request all take the valids.
u_axi.state*
u_axi.write_response_valid*
u_axi.read_response_valid*
u_axi.response_slverr*
u_axi.read_data*
u_axi.toggle*
u_axi.access_*

# Settings of laypnr's own, sourced by the layout hooks through ROUTER_SETTINGS_TCL.

# laypnr buffers every net into or over a hardened block against crosstalk (RSZ-9972), which no
# limit of the sign-off asks for. At the top that took 7,800 buffers at global routing and
# overflowed the routes, so these cures are left out.
set_signoff_parts -noise_cures 0

# Feed points for runs that judge no layout
# The function checks and the early checks, which CI runs without a routed top, read no power sources.
# They name this file in place of the layout's power_sources.toml (-D sources=signoff/hornby_xbr_no_layout.toml).

# The tiles' power in the top's functional runs
# Nothing is set here, so each tile counts with its own functional run's power. The shift runs name the
# tile's window power bound instead (-D tile_power=build/checks/xbr_tile_window_power.toml), which
# make check-shift-ir writes from the tile's whole shift cycle.

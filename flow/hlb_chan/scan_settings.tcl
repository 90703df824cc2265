# Synchronizers, the divider with its start register, and the controllers' reset stay off the chains.
set scan_exclude {*_sync.stage* u_divider.* controller_reset_release*}

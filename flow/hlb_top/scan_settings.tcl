# Synchronizers and the phase counter with div_sync stay off the chains.
set scan_exclude {*_sync.stage* u_phase.*}

# Idle power limits as the project's, with a pending file that lists a target that the layout meets

set pending_file tests/cases/idle_power_stale_pending

# Idle power limits that no layout meets, with no pending rows

set idle_limit_pct 0.01
set sram_idle_limit_mw 0.001
set block_idle_limit_mw 0.001
set pending_file ""

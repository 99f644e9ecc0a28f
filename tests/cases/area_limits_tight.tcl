# Area limits that no layout meets

set hold_limit_pct 0.01
set slvt_limit_pct 0.01

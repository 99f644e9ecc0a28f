# Idle power limit that no layout meets

set idle_limit_pct 0.01

# Clock limits that no tree meets

set skew_limit 1.0
set insertion_limit 10.0

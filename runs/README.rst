====
Runs
====

One row for each run that decided something, failed ones too. Each row
names its record in this folder. WNS and TNS are setup at SS in function
mode, hold is the worst hold slack at FF, overflow is the global router's,
and DRC is the router's violation count. Area is the standard-cell area
without fill, taps or macros.

=====  ============  =========  ========  =========  =========  ========  =====  ==========  ===========================
run    commit        stage      WNS (ps)  TNS (ns)   hold (ps)  overflow  DRC    area (um2)  record
=====  ============  =========  ========  =========  =========  ========  =====  ==========  ===========================
=====  ============  =========  ========  =========  =========  ========  =====  ==========  ===========================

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
S1     <47ab055      synthesis  -96       .          .          .         .      21,017      01_first_synthesis.rst
S2     <47ab055      synthesis  -10       .          .          .         .      17,760      01_first_synthesis.rst
P1     <2979920      placement  -79.1     -2.784     -6.4       0 (est.)  .      25,954      02_placement.rst
P2     8ab43b0       placement  -27.0     -0.456     -6.2       0 (est.)  .      18,326      02_placement.rst
B1     2979920       bench      .         .          .          .         .      .           02_placement.rst
=====  ============  =========  ========  =========  =========  ========  =====  ==========  ===========================

====
Runs
====

One row for each run that decided something, failed ones too. A drop run
is the sign-off's power and static drop checks alone on a routed layout.
Each row names its record in this folder. WNS and TNS are setup at SS in function
mode, hold is the worst hold slack at FF, overflow is the global router's,
and DRC is the router's violation count. Area is the standard-cell area
without fill, taps or macros. Hold is at SS up to placement and at FF after
the clock tree. An overflow marked (adj.) counts tracks over the capacity
less the router's 25% reserve, on edges that still have real tracks free.

====  ========  =========  ========  ========  =========  =========  ===  ==========  ======================================
run   commit    stage      WNS (ps)  TNS (ns)  hold (ps)  overflow   DRC  area (um2)  record
====  ========  =========  ========  ========  =========  =========  ===  ==========  ======================================
Y1    <47ab055  synthesis  -96       .         .          .          .    21,017      01_first_synthesis.rst
Y2    <47ab055  synthesis  -10       .         .          .          .    17,760      01_first_synthesis.rst
P1    <2979920  placement  -79.1     -2.784    -6.4       0 (est.)   .    25,954      02_placement.rst
P2    8ab43b0   placement  -27.0     -0.456    -6.2       0 (est.)   .    18,326      02_placement.rst
B1    2979920   bench      .         .         .          .          .    .           02_placement.rst
R1    5ec8dbd   route      13.9      0         5.2        3 (adj.)   0    17,671      03_clock_tree_and_route.rst
SO1   a5d868c   sign-off   .         .         .          .          .    .           04_signoff.rst
R2    a9b86ca   route      8.2       0         5.2        12 (adj.)  0    17,603      05_power_grid.rst
SO2   a9b86ca   sign-off   .         .         .          .          .    .           04_signoff.rst
SO3   30efaf7   sign-off   .         .         .          .          .    .           04_signoff.rst
P3    a1ef585   placement  -217.8    .         .          .          .    .           05_power_grid.rst
R3    a1ef585   route      15.2      0         5.1        11 (adj.)  0    17,708      05_power_grid.rst
IR-A  7641b72   drop       .         .         .          .          .    .           05_power_grid.rst
IR-B  a1ef585   drop       .         .         .          .          .    .           05_power_grid.rst
IR-C  a1ef585   drop       .         .         .          .          .    .           05_power_grid.rst
SO4   a1ef585   sign-off   .         .         .          .          .    .           06_respin_and_signoff.rst
R4    530c631   route      7.9       0         5.1        14 (adj.)  0    17,672      06_respin_and_signoff.rst
E1    530c631   A1 stages  7.7       0         5.1        .          0    17,672      06_respin_and_signoff.rst
SO5   530c631   sign-off   .         .         .          .          .    .           06_respin_and_signoff.rst
SO6   530c631   sign-off   .         .         .          .          .    .           06_respin_and_signoff.rst
SO7   0739953   sign-off   .         .         .          .          .    .           07_clean_checkout_and_release.rst
SO8   0739953   sign-off   .         .         .          .          .    .           07_clean_checkout_and_release.rst
SO9   a57a54e   sign-off   .         .         .          .          .    .           07_clean_checkout_and_release.rst
SO10  a57a54e   sign-off   .         .         .          .          .    .           07_clean_checkout_and_release.rst
RL1   a57a54e   release    .         .         .          .          .    .           07_clean_checkout_and_release.rst
RL2   a57a54e   release    .         .         .          .          .    .           07_clean_checkout_and_release.rst
IR-D  1bd2582   drop       .         .         .          .          .    .           08_register_file_clocks_and_supply.rst
R5    da468b1   route      15.1      0         5.2        6          0    17,721      08_register_file_clocks_and_supply.rst
E2    da468b1   A1 stages  15.1      0         5.2        .          0    17,721      08_register_file_clocks_and_supply.rst
SO11  351fb0d   sign-off   .         .         .          .          .    .           08_register_file_clocks_and_supply.rst
SO12  7f955ee   sign-off   .         .         .          .          .    .           08_register_file_clocks_and_supply.rst
SO13  7f955ee   sign-off   .         .         .          .          .    .           08_register_file_clocks_and_supply.rst
RL3   0d6de6b   release    .         .         .          .          .    .           08_register_file_clocks_and_supply.rst
RL4   0d6de6b   release    .         .         .          .          .    .           08_register_file_clocks_and_supply.rst
P4    a57a54e   placement  -194.1    -75.917   8.6        .          .    .           09_mutant_proofs.rst
MU1   f273d2e   mutants    .         .         .          .          .    .           09_mutant_proofs.rst
R6    22a6f55   route      28.8      0         5.0        7          0    17,816      10_placement_repair.rst
E3    22a6f55   A1 stages  28.8      0         5.1        .          0    17,816      10_placement_repair.rst
IR-E  22a6f55   drop       .         .         .          .          .    .           10_placement_repair.rst
SO14  d8ea5bc   sign-off   .         .         .          .          .    .           10_placement_repair.rst
SO15  d8ea5bc   sign-off   .         .         .          .          .    .           10_placement_repair.rst
RL5   dc029d1   release    .         .         .          .          .    .           10_placement_repair.rst
RL6   dc029d1   release    .         .         .          .          .    .           10_placement_repair.rst
MU2   0fbe429   mutants    .         .         .          .          .    .           10_placement_repair.rst
RL7   0fbe429   release    .         .         .          .          .    .           10_placement_repair.rst
RL8   0fbe429   release    .         .         .          .          .    .           10_placement_repair.rst
MU3   293dea4   mutants    .         .         .          .          .    .           11_verification_closure.rst
MU4   293dea4   mutants    .         .         .          .          .    .           11_verification_closure.rst
SO16  267a32d   sign-off   .         .         .          .          .    .           11_verification_closure.rst
SO17  267a32d   sign-off   .         .         .          .          .    .           11_verification_closure.rst
R7    32cce27   route      12.1      0         5.1        1          0    17,705      12_decoder_mends.rst
E4    32cce27   A1 stages  12.0      0         5.1        .          0    17,705      12_decoder_mends.rst
SO18  87c8fcb   sign-off   .         .         .          .          .    .           12_decoder_mends.rst
SO19  65c7458   sign-off   .         .         .          .          .    .           12_decoder_mends.rst
SO20  c1538a9   sign-off   .         .         .          .          .    .           12_decoder_mends.rst
SO21  c1538a9   sign-off   .         .         .          .          .    .           12_decoder_mends.rst
RL9   65850c2   release    .         .         .          .          .    .           12_decoder_mends.rst
RL10  65850c2   release    .         .         .          .          .    .           12_decoder_mends.rst
====  ========  =========  ========  ========  =========  =========  ===  ==========  ======================================

The areas of P1, P2 and R3 come from stage reports that were not kept, and
no record quotes them, so they stand unconfirmed. P2's cell count also
differs between its record (118,932 placed standard cells) and the placed
row of the record "Clock tree and routing at full size" (120,692 cells,
17,302.7 um2, with the same slack). Which of the two counts holds the taps
is not known, since the report is gone.

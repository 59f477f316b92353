..
   ===========================================================================
   runs.rst : table of flow and sign-off runs
   ===========================================================================

==============
Runs
==============

Each row is one run of the flow or of the sign-off command. Slacks are in ps
at the stage's own timing (SS setup, FF hold, 5% derates, 30 ps setup
uncertainty) unless the row says sign-off. Area is standard-cell and macro
area in um2. A record in this folder describes each run that decided
something.

=====  ==========  ================  ===============  =======  =======  =====  ========  =====  =======  ============================
Run    Commit      Level             Stage reached    WNS      TNS      Hold   Overflow  DRC    Area     Record
=====  ==========  ================  ===============  =======  =======  =====  ========  =====  =======  ============================
P1     67eaa51     cne_subcarrier    synthesis        +9       0        n/a    n/a       n/a    8,563    p1_first_synthesis.rst
P2     968fe5e     cne_subcarrier    6_final          +17.7    0        +8.0   0         0      9,759    p2_partition_route.rst
S1     968fe5e     cne_subcarrier    sign-off, full   +23.6    0        +8.3   n/a       n/a    9,759    s1_partition_signoff.rst
T1     968fe5e     zorilla_cne       5_route          +37.7    0        +10.0  0         28     136,050  t1_top_route.rst
P3     5a6581c     cne_subcarrier    6_final          +15.8    0        +2.6   0         0      n/r      s3_partition_signoff.rst
S2     5a6581c     cne_subcarrier    sign-off, full   +22.6    0        +1.5   n/a       n/a    n/r      s3_partition_signoff.rst
S3     5a6581c     cne_subcarrier    sign-off, full   +22.6    0        +1.5   n/a       0      n/r      s3_partition_signoff.rst
P4     0dc9d0e     cne_subcarrier    6_final          +14.8    0        +6.9   0         0      9,908    s4_noise_margin.rst
S4     0dc9d0e     cne_subcarrier    sign-off, full   +22.2    0        +6.7   n/a       0      9,908    s4_noise_margin.rst
T2     worktree    zorilla_cne       5_route          +30.4    0        +11.4  0         16     136,694  t2_top_pin_access.rst
T3     worktree    zorilla_cne       6_final          +12.6    0        +7.6   0         16     136,411  t3_top_constraints.rst
TS3    worktree    zorilla_cne       sign-off piece   +31.9    0        +3.3   n/a       n/a    136,411  t3_top_constraints.rst
T4     worktree    zorilla_cne       6_final, GDS     +42.0    0        +6.0   0         64     136,757  t4_top_finish.rst
TS4    worktree    zorilla_cne       sign-off piece   +56.1    0        +9.0   n/a       0      136,757  t4_top_finish.rst
TS5    0dc9d0e     zorilla_cne       sign-off piece   +56.1    0        +9.0   n/a       0      136,757  t4_top_finish.rst
S5     0dc9d0e     zorilla_cne       sign-off, whole  pass     0        pass   n/a       0      136,757  s5_top_signoff.rst
P5     cd25cdf     cne_subcarrier    6_final, GDS     +21.7    0        +8.9   0         0      9,925    p5_partition_pins.rst
S6     cd25cdf     cne_subcarrier    sign-off, whole  +29.4    0        +8.7   n/a       0      9,861    p5_partition_pins.rst
TI1    trial       zorilla_cne       sign-off piece   n/a      n/a      n/a    n/a       n/a    136,757  t5_top_ir_drop.rst
T5     worktree    zorilla_cne       6_final, GDS     +69.7    0        -2.7   0         0      136,430  t5_top_ir_drop.rst
TS6    worktree    zorilla_cne       sign-off piece   +82.0    0        -1.1   n/a       n/a    136,430  t5_top_ir_drop.rst
T6     cd25cdf     zorilla_cne       6_final, GDS     +69.7    0        +10.2  0         0      136,450  t5_top_ir_drop.rst
TS7    cd25cdf     zorilla_cne       sign-off piece   +82.0    0        +8.5   n/a       n/a    136,450  t5_top_ir_drop.rst
S7     cd25cdf     zorilla_cne       sign-off, whole  +82.0    0        +8.5   n/a       1,216  136,450  t5_top_ir_drop.rst
T7     7dc6a37     zorilla_cne       6_final, GDS     +34.4    0        +10.9  0         0      136,453  t5_top_ir_drop.rst
TS8    7dc6a37     zorilla_cne       sign-off piece   +46.8    0        +11.0  n/a       0      136,453  t5_top_ir_drop.rst
S8     7dc6a37     zorilla_cne       sign-off, whole  +46.8    0        +11.0  n/a       0      136,453  t5_top_ir_drop.rst
P6     worktree    cne_subcarrier    6_final          +21.7    0        +8.9   0         0      9,925    r1_mode_reports.rst
T8     worktree    zorilla_cne       6_final          +34.3    0        +10.9  0         0      136,453  r1_mode_reports.rst
F1     worktree    both, flat        flat timing      +26.4    0        +8.8   n/a       n/a    n/a      f1_flat_ports.rst
C1     worktree    both, flat        clock figures    n/a      n/a      n/a    0         n/a    n/a      c1_clock_figures.rst
B1     2abfd8f     cne_subcarrier_b  ECO, 6_final     +21.7    0        +8.8   n/a       0      9,941    b1_stepping_b_eco.rst
VB1    727ad23     both, stepping B  bench, mutants   n/a      n/a      n/a    n/a       n/a    n/a      specification 12.1
VB2    5df5c9d     cne_subcarrier    bench, mutants   n/a      n/a      n/a    n/a       n/a    n/a      specification 12
S9     2abfd8f     cne_subcarrier    release run      +29.4    0        +8.7   n/a       0      9,861    r2_release.rst
SB1    2abfd8f     cne_subcarrier_b  record run       +26.9    0        +8.7   n/a       0      9,876    r2_release.rst
SB2    2abfd8f     cne_subcarrier_b  release run      +26.9    0        +8.7   n/a       0      9,876    r2_release.rst
S10    2abfd8f     zorilla_cne       release run      stopped  n/a      n/a    n/a       n/a    n/a      r2_release.rst
TB1    61e16ba     zorilla_cne_b     record run       stopped  n/a      n/a    n/a       n/a    n/a      r2_release.rst
L1     3a5bea3     both steppings    6_final, GDS     n/a      n/a      n/a    n/a       n/a    n/a      r2_release.rst
S11    3a5bea3     cne_subcarrier    release run      +29.4    0        +8.7   n/a       0      9,861    r2_release.rst
SB3    3a5bea3     cne_subcarrier_b  release run      +26.9    0        +8.7   n/a       0      9,876    r2_release.rst
TB2    3a5bea3     zorilla_cne_b     record, pieces   +46.8    0        +11.0  n/a       n/a    136,245  r2_release.rst
FZ1    trial       zorilla_cne_b     sign-off piece   n/a      n/a      n/a    n/a       n/a    n/a      r2_release.rst
TR1    trial       cne_subcarrier_b  release run      +26.9    0        +8.7   n/a       0      9,876    r2_release.rst
CK1    ce86d30     both steppings    own checks       n/a      n/a      n/a    n/a       n/a    n/a      r2_release.rst
S12    3a5bea3     zorilla_cne       release run      +46.8    0        +11.0  n/a       0      136,245  r2_release.rst
TB3    ce86d30     zorilla_cne_b     release run      +46.8    0        +11.0  n/a       0      136,245  r2_release.rst
TB4    ce86d30     zorilla_cne_b     record, pieces   n/a      n/a      n/a    n/a       n/a    136,245  r2_release.rst
TB5    7c16ecf     zorilla_cne_b     sign-off piece   n/a      n/a      n/a    n/a       n/a    136,245  r2_release.rst
FZ2    trial       zorilla_cne_b     sign-off piece   n/a      n/a      n/a    n/a       n/a    n/a      r3_make_signoff.rst
M1     d6021e9     both steppings    6_final, GDS     n/a      n/a      n/a    n/a       n/a    n/a      r3_make_signoff.rst
S13    d6021e9     cne_subcarrier    release run      +29.4    0        +8.7   n/a       0      9,861    r3_make_signoff.rst
SB4    d6021e9     cne_subcarrier_b  release run      +26.9    0        +8.7   n/a       0      9,876    r3_make_signoff.rst
CK2    d6021e9     both steppings    own checks       n/a      n/a      n/a    n/a       n/a    n/a      r3_make_signoff.rst
S14    d6021e9     zorilla_cne       release run      +46.8    0        +11.0  n/a       0      136,245  r3_make_signoff.rst
TB6    d6021e9     zorilla_cne_b     release run      +46.8    0        +11.0  n/a       0      136,245  r3_make_signoff.rst
PG1    2036ebc     cne_subcarrier_b  path groups      -69.3    -20,690  +8.8   n/a       n/a    n/a      c1_starting_picture.rst
PG2    2036ebc     zorilla_cne_b     path groups      -56.7    -971     +10.9  n/a       n/a    n/a      c1_starting_picture.rst
PG3    2036ebc     cne_subcarrier_c  path groups      +17.1    0        +6.4   n/a       n/a    n/a      c1_starting_picture.rst
PG4    2036ebc     zorilla_cne_c     path groups      +12.5    0        +11.9  n/a       n/a    n/a      c1_starting_picture.rst
LC1    ba26789     cne_subcarrier_c  6_final, GDS     +17.1    0        +6.1   0         0      9,999    c2_stepping_c.rst
LC2    ba26789     zorilla_cne_c     6_final, GDS     -54.9    -54.9    -74.8  0         0      n/r      c2_stepping_c.rst
LC3    worktree    zorilla_cne_c     6_final, GDS     -28.0    -37.8    +11.7  0         0      n/r      c2_stepping_c.rst
LC4    2036ebc     zorilla_cne_c     6_final, GDS     +12.5    0        +12.4  0         0      n/r      c2_stepping_c.rst
SC1    5a361ad     cne_subcarrier_c  sign-off, whole  +26.1    0        +6.3   n/a       0      9,934    c2_stepping_c.rst
TC1    2036ebc     zorilla_cne_c     sign-off piece   +33.3    0        +12.0  n/a       n/a    n/r      c2_stepping_c.rst
TC2    worktree    zorilla_cne_c     sign-off piece   n/a      n/a      n/a    n/a       n/a    n/r      c2_stepping_c.rst
TC3    5a361ad     zorilla_cne_c     sign-off piece   n/a      n/a      n/a    n/a       n/a    n/r      c2_stepping_c.rst
TC4    worktree    zorilla_cne_c     sign-off piece   n/a      n/a      n/a    n/a       n/a    n/r      c2_stepping_c.rst
LC5    cbf4afa     both, stepping C  6_final, GDS     +19.9    0        +8.1   0         0      n/r      c2_stepping_c.rst
PG5    cbf4afa     cne_subcarrier_c  path groups      +19.9    0        +8.6   n/a       n/a    n/a      c2_stepping_c.rst
PG6    cbf4afa     zorilla_cne_c     path groups      +36.6    0        +2.3   n/a       n/a    n/a      c2_stepping_c.rst
TC5    cbf4afa     zorilla_cne_c     sign-off piece   n/a      n/a      n/a    n/a       n/a    n/r      c2_stepping_c.rst
SC2    cbf4afa     cne_subcarrier_c  record run       +26.8    0        +6.5   n/a       0      9,974    c2_stepping_c.rst
LAB1   cbf4afa     steppings A, B    6_final, GDS     n/a      n/a      n/a    n/a       n/a    n/a      c2_stepping_c.rst
TC6    cbf4afa     zorilla_cne_c     record run       stopped  n/a      n/a    n/a       n/a    n/a      c2_stepping_c.rst
SC3    cbf4afa     cne_subcarrier_c  release run      stopped  n/a      n/a    n/a       n/a    n/a      c2_stepping_c.rst
SC4    a248485     cne_subcarrier_c  record run       +26.8    0        +6.5   n/a       0      9,974    c2_stepping_c.rst
LC6    3c870c4     zorilla_cne_c     6_final, GDS     +43.4    0        +10.3  0         0      n/r      c2_stepping_c.rst
LAB2   3c870c4     steppings A, B    6_final, GDS     n/a      n/a      n/a    n/a       n/a    n/a      c2_stepping_c.rst
SC5    3c870c4     cne_subcarrier_c  release run      +26.8    0        +6.5   n/a       0      9,974    c2_stepping_c.rst
CK3    0b5e2b5     stepping C        own checks       +20.8    0        +9.5   n/a       n/a    n/a      c2_stepping_c.rst
MS1    5ab0a1a     jobs of signoff   memory           n/a      n/a      n/a    n/a       n/a    n/a      c3_signoff_memory.rst
TC7    3c870c4     zorilla_cne_c     record run       +45.8    0        +10.2  n/a       0      136,522    c2_stepping_c.rst
MS2    3c870c4     zorilla_cne_c     memory           n/a      n/a      n/a    n/a       n/a    n/a      c3_signoff_memory.rst
MS3    2cb3d7e     three steppings   layouts, checks  n/a      n/a      n/a    n/a       n/a    n/a      c3_signoff_memory.rst
MS4    84be920     three steppings   layouts, checks  n/a      n/a      n/a    n/a       n/a    n/a      c3_signoff_memory.rst
FZ3    trial       zorilla_cne_b     sign-off piece   n/a      n/a      n/a    n/a       n/a    n/a      c4_release_1_1.rst
M2     485254b     three steppings   6_final, GDS     n/a      n/a      n/a    n/a       n/a    n/a      c4_release_1_1.rst
SC6    485254b     cne_subcarrier_c  release run      +26.8    0        +6.5   n/a       0      9,974    c4_release_1_1.rst
CK4    485254b     three steppings   own checks       n/a      n/a      n/a    n/a       n/a    n/a      c4_release_1_1.rst
TC8    485254b     zorilla_cne_c     release run      +45.8    0        +10.2  n/a       0      136,522  c4_release_1_1.rst
MS5    485254b     three steppings   memory           n/a      n/a      n/a    n/a       n/a    n/a      c3_signoff_memory.rst
SB5    485254b     cne_subcarrier_b  sign-off, whole  +26.9    0        +8.7   n/a       0      9,876    c3_signoff_memory.rst
TB7    485254b     zorilla_cne_b     sign-off, whole  +46.8    0        +11.0  n/a       0      136,245  c3_signoff_memory.rst
MS6    485254b     two tops          memory           n/a      n/a      n/a    n/a       n/a    n/a      c3_signoff_memory.rst
ED1    e471130     cne_subcarrier_d  6_final, GDS     +19.9    0        +8.1   0         0      9,974    d1_stepping_d.rst
SD0    worktree    cne_subcarrier_d  sign-off piece   +26.8    0        +7.6   n/a       0      9,974    d1_stepping_d.rst
TD0    worktree    zorilla_cne_d     sign-off piece   +45.8    0        +10.2  n/a       n/a    136,522  d1_stepping_d.rst
CK5    a0c066b     two levels, D     own checks       +20.8    0        +9.5   n/a       n/a    n/a      d1_stepping_d.rst
FZ4    trial       zorilla_cne_d     sign-off piece   n/a      n/a      n/a    n/a       n/a    n/a      d1_stepping_d.rst
SD1    535790c     cne_subcarrier_d  sign-off, whole  +26.8    0        +7.6   n/a       0      9,974    d1_stepping_d.rst
VD1    535790c     zorilla_cne_d     sign-off piece   n/a      n/a      n/a    n/a       n/a    n/a      d1_stepping_d.rst
SD2    535790c     cne_subcarrier_d  release run      +26.8    0        +7.6   n/a       0      9,974    d1_stepping_d.rst
LD1    2af638c     steppings C, D    6_final, GDS     n/a      n/a      n/a    n/a       n/a    n/a      d1_stepping_d.rst
WL1    worktree    cne_subcarrier_d  testbench, long  n/a      n/a      n/a    n/a       n/a    n/a      d1_stepping_d.rst
TD1    535790c     zorilla_cne_d     sign-off, whole  +45.8    0        +10.2  n/a       0      136,522  d1_stepping_d.rst
RV1    worktree    cne_subcarrier    testbench        n/a      n/a      n/a    n/a       n/a    n/a      e1_run_restart.rst
TV1    worktree    zorilla_cne       testbench        n/a      n/a      n/a    n/a       n/a    n/a      e1_run_restart.rst
LM1    e2368f7     all steppings     views, stopped   n/a      n/a      n/a    n/a       n/a    n/a      e1_run_restart.rst
LM2    e2368f7     zorilla_cne_c     5_route, stop    n/a      n/a      n/a    n/a       n/a    n/a      e1_run_restart.rst
LM3    worktree    all steppings     6_final, GDS     +14.3    0        +7.2   0         0      n/r      e1_run_restart.rst
LM4    worktree    cne_subcarrier_c  6_final, GDS     +21.1    0        +5.9   0         0      n/r      e1_run_restart.rst
LM5    8397514     zorilla_cne_c     6_final, GDS     +15.5    0        +10.8  0         0      n/r      e1_run_restart.rst
S15    7de198a     cne_subcarrier    sign-off, whole  +19.0    0        +6.4   n/a       0      9,857    e1_run_restart.rst
SB6    worktree    cne_subcarrier_b  sign-off, stop   n/a      n/a      n/a    n/a       n/a    n/a      e1_run_restart.rst
SB7    7de198a     cne_subcarrier_b  sign-off, whole  +14.6    0        +5.8   n/a       0      9,872    e1_run_restart.rst
SC7    worktree    cne_subcarrier_c  sign-off, stop   n/a      n/a      n/a    n/a       n/a    n/a      e1_run_restart.rst
EC1    worktree    cne_subcarrier_c  sign-off piece   n/a      n/a      n/a    n/a       n/a    n/a      e1_run_restart.rst
SC8    7de198a     cne_subcarrier_c  sign-off, whole  +25.5    0        +5.8   n/a       0      n/r      e1_run_restart.rst
SD3    worktree    cne_subcarrier_d  sign-off, stop   n/a      n/a      n/a    n/a       n/a    n/a      e1_run_restart.rst
SD4    7de198a     cne_subcarrier_d  sign-off, stop   n/a      n/a      n/a    n/a       n/a    n/a      e1_run_restart.rst
SD5    7de198a     cne_subcarrier_d  sign-off, whole  +25.5    0        +5.8   n/a       0      n/r      e1_run_restart.rst
SK1    7de198a     tops A and C      shift skew       n/a      n/a      n/a    n/a       n/a    n/a      e1_run_restart.rst
BC1    8e4af07     zorilla_cne_d     6_final, GDS     n/a      n/a      n/a    n/a       n/a    n/a      e1_run_restart.rst
S16    7de198a     zorilla_cne       sign-off, stop   n/a      n/a      n/a    n/a       n/a    n/a      e1_run_restart.rst
TC9    7de198a     zorilla_cne_c     sign-off, stop   n/a      n/a      n/a    n/a       n/a    n/a      e1_run_restart.rst
LM6    ae3540b     cne_subcarrier_c  4_cts, stopped   n/a      n/a      n/a    n/a       n/a    n/a      e1_run_restart.rst
LM7    a7288b0     all steppings     6_final, GDS     n/r      n/r      n/r    0         0      n/r      e1_run_restart.rst
BC2    a7288b0     zorilla_cne_d     6_final, GDS     n/a      n/a      n/a    n/a       n/a    n/a      e1_run_restart.rst
S17    05c19e7     cne_subcarrier    sign-off, whole  +21.7    0        +6.4   n/a       0      9,852    e1_run_restart.rst
SB8    a7288b0     cne_subcarrier_b  sign-off, stop   n/a      n/a      n/a    n/a       n/a    n/a      e1_run_restart.rst
SB9    05c19e7     cne_subcarrier_b  sign-off, whole  +17.4    0        +6.4   n/a       0      9,867    e1_run_restart.rst
SC9    05c19e7     cne_subcarrier_c  sign-off, whole  +19.1    0        +3.4   n/a       0      9,949    e1_run_restart.rst
SD6    a7288b0     cne_subcarrier_d  sign-off, stop   n/a      n/a      n/a    n/a       n/a    n/a      e1_run_restart.rst
SD7    05c19e7     cne_subcarrier_d  sign-off, whole  +19.1    0        +3.0   n/a       0      9,949    e1_run_restart.rst
SK2    05c19e7     tops A and C      shift skew       n/a      n/a      n/a    n/a       n/a    n/a      e1_run_restart.rst
S18    1e8debb     zorilla_cne       sign-off, stop   n/a      n/a      n/a    n/a       n/a    n/a      e2_top_signoff.rst
TB8    1e8debb     zorilla_cne_b     sign-off, stop   n/a      n/a      n/a    n/a       n/a    n/a      e2_top_signoff.rst
TC10   1e8debb     zorilla_cne_c     sign-off, whole  +44.1    0        +10.9  n/a       0      n/r      e2_top_signoff.rst
TD2    1e8debb     zorilla_cne_d     sign-off, whole  +44.1    0        +10.9  n/a       0      n/r      e2_top_signoff.rst
WC1    9a31825     cne_subcarrier    testbench run    n/a      n/a      n/a    n/a       n/a    n/a      e2_top_signoff.rst
SR1    1041d64     cne_subcarrier_d  spare report     n/a      n/a      n/a    n/a       n/a    n/a      e2_top_signoff.rst
AS1    30dba06     cne_subcarrier    synthesis        n/a      n/a      n/a    n/a       n/a    n/a      e2_top_signoff.rst
S19    30dba06     cne_subcarrier    sign-off, whole  +21.7    0        +6.4   n/a       0      9,852    e2_top_signoff.rst
SB10   30dba06     cne_subcarrier_b  sign-off, whole  +17.4    0        +6.4   n/a       0      9,867    e2_top_signoff.rst
S20    30dba06     zorilla_cne       sign-off, whole  +58.0    0        +6.5   n/a       0      n/r      e2_top_signoff.rst
FZ5    a46777e     zorilla_cne_d     sign-off piece   n/a      n/a      n/a    n/a       n/a    n/a      e2_top_signoff.rst
FZ6    a46777e     zorilla_cne_b     sign-off piece   n/a      n/a      n/a    n/a       n/a    n/a      e2_top_signoff.rst
CK6    04f52d7     zorilla_cne_c     own checks       +13.1    0        +8.9   n/a       n/a    n/a      e2_top_signoff.rst
RV2    70cf541     cne_subcarrier    testbench        n/a      n/a      n/a    n/a       n/a    n/a      e3_abandoned_window.rst
LM8    worktree    all steppings     6_eco, stopped   n/a      n/a      n/a    n/a       n/a    n/a      e3_abandoned_window.rst
LM9    12ebb73     all steppings     6_final, GDS     n/r      n/r      n/r    0         0      n/r      e3_abandoned_window.rst
SR2    12ebb73     cne_subcarrier_d  spare report     n/a      n/a      n/a    n/a       n/a    n/a      e3_abandoned_window.rst
WC2    70cf541     cne_subcarrier    testbench run    n/a      n/a      n/a    n/a       n/a    n/a      e3_abandoned_window.rst
S21    70cf541     cne_subcarrier    sign-off, whole  +27.8    0        +6.2   n/a       0      9,894    e3_abandoned_window.rst
SB11   70cf541     cne_subcarrier_b  sign-off, whole  +12.5    0        +7.2   n/a       0      9,909    e3_abandoned_window.rst
SC10   70cf541     cne_subcarrier_c  sign-off, whole  +15.8    0        +5.7   n/a       0      9,956    e3_abandoned_window.rst
SD8    70cf541     cne_subcarrier_d  sign-off, whole  +15.7    0        +5.9   n/a       0      9,956    e3_abandoned_window.rst
FZ7    70cf541     zorilla_cne_b     sign-off piece   n/a      n/a      n/a    n/a       n/a    n/a      e3_abandoned_window.rst
FZ8    70cf541     zorilla_cne_d     sign-off piece   n/a      n/a      n/a    n/a       n/a    n/a      e3_abandoned_window.rst
TB9    70cf541     zorilla_cne_b     sign-off, whole  +76.5    0        +10.1  n/a       0      n/r      e3_abandoned_window.rst
TD3    70cf541     zorilla_cne_d     sign-off, whole  +47.8    0        +10.0  n/a       0      n/r      e3_abandoned_window.rst
CK7    70cf541     zorilla_cne       own checks       +23.0    0        +7.5   n/a       n/a    n/a      e3_abandoned_window.rst
SK3    70cf541     all four tops     shift skew       n/a      n/a      n/a    n/a       n/a    n/a      e3_abandoned_window.rst
HO1    70cf541     all steppings     hand-off         n/a      n/a      n/a    n/a       n/a    n/a      e3_abandoned_window.rst
CK8    70cf541     zorilla_cne_d     own checks       +9.0     0        +8.4   n/a       n/a    n/a      e3_abandoned_window.rst
CK9    70cf541     zorilla_cne_b     own checks       +8.3     0        +7.5   n/a       n/a    n/a      e3_abandoned_window.rst
WL2    56e2087     cne_subcarrier_d  testbench run    n/a      n/a      n/a    n/a       n/a    n/a      e3_abandoned_window.rst
CK10   70cf541     zorilla_cne_c     own checks       +9.0     0        +8.4   n/a       n/a    n/a      e3_abandoned_window.rst
LM10   65e447f     all steppings     6_final, GDS     n/r      n/r      n/r    0         0      n/r      e3_abandoned_window.rst
FZ9    65e447f     zorilla_cne_b     sign-off piece   n/a      n/a      n/a    n/a       n/a    n/a      e3_abandoned_window.rst
FZ10   65e447f     zorilla_cne_d     sign-off piece   n/a      n/a      n/a    n/a       n/a    n/a      e3_abandoned_window.rst
S23    65e447f     cne_subcarrier    sign-off, whole  +27.8    0        +6.2   n/a       0      9,894    e3_abandoned_window.rst
SC11   65e447f     cne_subcarrier_c  sign-off, whole  +15.8    0        +5.7   n/a       0      9,956    e3_abandoned_window.rst
S24    2fc7bd9     zorilla_cne       sign-off, whole  +76.5    0        +10.1  n/a       0      n/r      e3_abandoned_window.rst
TC12   2fc7bd9     zorilla_cne_c     sign-off, whole  +47.8    0        +10.0  n/a       0      n/r      e3_abandoned_window.rst
RA1    001e6cd     zorilla_cne       testbench run    n/a      n/a      n/a    n/a       n/a    n/a      e3_abandoned_window.rst
=====  ==========  ================  ===============  =======  =======  =====  ========  =====  =======  ============================

P2 and T1 ran on the flow scripts of commit 968fe5e before its change to
the RAM clock connection. S1 ran on the layout of P2, and S2 and S3 on the
layout of P3, and S4 on that of P4. S3 and S4 gave SIGNOFF PASS for the
partition, and S4 is the partition's current sign-off. The area of P3 was
not recorded (n/r) before its layout was replaced by P4. P4 ran on the
routing script that commit 0dc9d0e carries, before it was committed, and
the partition's stage signatures at that commit match P4's inputs.

T2 to T4 ran on the work tree ahead of the commit that carries their flow
changes. Their overflow is 0 in real tracks: global routing used part of
the 25% that the layer adjustment holds back at the west end, and left
every edge with free tracks. Their DRC counts are the router's own markers.
TS3 and TS4 are sign-off pieces timed with a typical view of the partition
that was written for them, and TS4 found no router marker. TS5 ran the
pieces with the committed configuration: all passed but the IR drop.

P5 and S6 ran on the work tree whose content commits 39120f5 to cd25cdf
carry, and the partition rebuilt at cd25cdf gave the same final DEF. S6 is
the partition's current sign-off, and its folder is the one that the top's
sign-off reads. TI1 ran only the IR-drop check, on the layout of T4 with a
trial abstract of the partition. The setup figures of T5 and T6 are those
of global routing, because the flow's final report of the functional mode
also lists paths that the shift mode's input delays leave behind (record
``t5_top_ir_drop.rst``). Their hold figures are those of the final report.
S7 is the top's sign-off on the layout of T6, which failed on router
markers at the partition pins, and S8 that on the layout of T7, which gave
SIGNOFF PASS and is the top's current sign-off.

P6 and T8 rebuilt both levels with the timing of each mode reported from a
session of its own, and gave the same final DEFs as P5 and T7. From these
rows on, WNS, TNS and hold are the worse of the two modes' final reports.
The setup figure of T8 is that of the final report, where T5 to T7 gave
that of global routing.

F1 is the project's flat timing check on the final layouts of P5 and T7,
the first run that judges the top's port paths. Its WNS and hold are the
worst over all paths of its four runs, both modes at SS and FF.

C1 measured the clock trees of the final layouts of P5 and T7 with the
project's clock check, both modes at SS and FF, and routed the partition's
final placement globally again for the floorplan pictures of the
specification. Its overflow is that of this global routing.

B1 is the ECO of stepping B on the final partition database of P6, with its
trials in the record. Its WNS and hold are those of its final reports of
both modes. VB1 ran stepping B's testbenches, mutants and coverage at both
levels and the unit testbench of the noise update path, with the figures in
the specification's verification section.

VB2 ran the partition's design, bench, coverage and mutant checks of both
steppings with the ``+test=latency`` run added, on the work tree that the
commit after 94a8b3f carries.

S9 to S12, SB1 to SB3 and TB1 to TB5 are the release runs of both
steppings, made on two machines (record ``r2_release.rst``). Their area is
the sign-off's standard-cell and macro area; S9, SB1 and SB2 took their
figures from the same layouts as S11 and SB3. S10 and TB1 were stopped
with the first machine before they gave a verdict. L1 rebuilt both
steppings from a clean clone on the second machine and gave the DEF and GDS
checksums of the first, so its timing is that of P6, T8 and B1. TB2
recorded stepping B's top figures with the checks that give them. FZ1 tried
the frozen check of stepping B's top with two starts, and TR1 was a release
run of stepping B's partition in a scratch clone with a tool row added to
its pending list. CK1 ran the project's checks of both steppings, the
stepping-B equivalence job and the hand-off on the same layouts. S11, SB3
and S12 gave SIGNOFF PASS with ``--release``. TB3 passed every check but
record, which missed the figure of the goal that commit aba2907 added; TB4
recorded it and TB5 passed the record check on the same layout.

M1 is one ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of
d6021e9 with an empty build folder (record ``r3_make_signoff.rst``): it
rebuilt both steppings to the checksums of L1, and its release runs S13,
SB4, S14 and TB6 gave SIGNOFF PASS at all four configurations; CK2 is the
project's checks within it. FZ2 tried the frozen check of stepping B's top
again with the present sign-off command.

PG1 to PG4 timed stepping B's final layouts (PG2 is stepping A's top with
stepping B's partition views) and stepping C's first ones with stepping C's
functional constraints at 909 ps, by path group, each corner in a session
of its own (record ``c1_starting_picture.rst``). PG5 and PG6 timed stepping
C's layouts of LC5 in the same way. LC1 to LC6 are stepping C's layouts,
SC1 to SC5 its partition's sign-off runs and TC1 to TC7 its top's (record
``c2_stepping_c.rst``). Runs marked worktree ran on the work tree that the
next commit carries. SC3 and TC6 were stopped once their sources or
descriptions had changed. LAB1 and LAB2 rebuilt steppings A and B from the
scripts of their commits and gave release 1.0's checksums. CK3 is ``make
check-own-c`` on the layouts of LC5 and LC6, whose WNS and hold are those of
its flat timing. MS1 to MS4 measured the memory of ``make signoff``'s jobs, MS3 and MS4
in whole runs of its layouts and checks (record ``c3_signoff_memory.rst``).

M2 is release 1.1: one ``make signoff SIGNOFF_FLAGS=--release STEPPINGS="a
b c" SIGNED=c`` from a clean clone of 485254b with an empty build folder
(record ``c4_release_1_1.rst``). It rebuilt steppings A and B to release
1.0's checksums and stepping C to the layouts of SC5 and TC7, and its
release runs SC6 and TC8 gave SIGNOFF PASS; CK4 is the project's checks of
all three steppings within it, and MS5 its memory log. SB5 and TB7 ran
stepping B's configurations without flags in a scratch clone beside M2, so
that MS6 measured two top sign-offs side by side. FZ3 tried the frozen
check of stepping B's top again.

ED1 is stepping D's change on stepping C's final partition, whose DEF stayed
the same from commit d447b0d to 535790c. SD0 and TD0 were pieces of stepping
D's sign-off before its testbench patch, CK5 is ``make check-own-d``, whose
WNS and hold are those of its flat timing, and VD1 the top's testbench alone.
SD1 is stepping D's partition sign-off with ``--record``, SD2 with
``--release``, and TD1 the top's with ``--record`` (record
``d1_stepping_d.rst``). FZ4 tried the frozen check of stepping D's top with
stepping C's top DEF as its start. LD1 rebuilt steppings C and D from RTL to
GDS in a clean clone, and WL1 is the partition testbench's long run of a
saturated window.

RV1 and TV1 ran the partition and top testbenches with the run-restart
rounds in Verilator, on the RTL before and after its mend. LM1 to LM5 made
every stepping's layouts again from the mended RTL: LM1 stopped at stepping
D's views, LM2 at stepping C's top, whose port places stepping A's grown
outline had moved, and LM3 gave every layout with stepping A's outline
fixed. LM4 and LM5 made stepping C's partition and top again with a slew
repair on the routed partition after SC7. S15, SB7, SC8 and SD5 are the
partitions' sign-off with ``--record`` on those layouts, SB6, SD3 and SD4
were stopped after a frozen name or a layout had changed, and EC1 checked
stepping C's electrical items alone on LM4. SK1 is ``make shift-skew`` on
LM3 and LM5, and BC1 made stepping D's views and top after ``make
check-top-band`` passed. S16 and TC9, the tops' sign-off on those layouts,
were stopped when stepping D's top bench showed that the first form of the
mend discarded captured blocks while run was low. LM6 and LM7 made the
layouts again from the RTL that processes them until run is set again, BC2
made stepping D's top on them, S17, SB9, SC9 and SD7 are the partitions'
sign-off with ``--record`` on LM7, SB8 and SD6 stopped at frozen names of
the new layout, and SK2 is ``make shift-skew`` on LM7 (record
``e1_run_restart.rst``).

S18 and TC10 ran the tops of LM7 side by side, TB8 was stopped when a third
top filled the machine's memory (MS7), and TD2 ran in its place. S18 failed
the gate-level runs from a random start at an RTL assertion that armed too
early, and the arming of stepping C's patch moved into every stepping's RTL.
AS1 found stepping A's partition netlist byte-identical with it, S19 and
SB10 are the partitions of steppings A and B on that RTL, and S20 stepping
A's top. WC1 is the partition run past window number 15, SR1 the spare
report of stepping D's change on LM7, FZ5 and FZ6 tried the frozen check
of stepping D's and B's tops with a start DEF again, and CI4 is ``.ci/run``
on a clean clone (record ``e2_top_signoff.rst``).

RV2 ran the partition bench's framing run with the abandoned-window rounds
on the RTL before and after its mend. LM8 made the layouts from the mended
RTL and stopped twice at stepping D's change, whose flag no longer fitted
after ``run_seen``, and LM9 finished them. SR2 is the spare report of
stepping D's change on LM9, WC2 the run past window number 15, S21, SB11,
SC10 and SD8 the partitions' sign-off with ``--record`` on LM9, and FZ7 and
FZ8 the frozen check of the tops of steppings B and D with a start DEF once
more. TB9 and TD3 are the tops of steppings B and D on LM9, CK7 to CK10 the
project's checks of steppings A, D, B and C, SK3 ``make shift-skew`` of all
four tops, HO1 ``make handoff``, WL2 stepping D's long partition run, and
CI5 ``.ci/run`` on a clean clone (record ``e3_abandoned_window.rst``). The
runs after commit 70cf541 ran on trees whose build inputs equal that
commit's; the commits between change documents and records only. S22 and
TC11 were stopped with their machine. LM10 made every layout again on a new
machine, and FZ9 and FZ10 tried the frozen check of the tops of steppings B
and D once more on it. S23 and SC11 are the partitions of steppings A and C
signed off again on LM10, S24 and TC12 their tops, and CI6 ``.ci/run`` on a
clean clone. RA1 is the top run with a reset during abandoned windows and
its failing case, and CI7 ``.ci/run`` on a clean clone of its commit.

Runs
====

Each row is a run that decided something; the records beside this table give the cause and
fix. Slack is at SS unless marked, hold at FF after repair; clocks are ideal before the tree.

==============  ===========  ====================  ========  ====  =========  ==============  ===  =====================================
run             level        stage reached         WNS (ps)  TNS   hold (ps)  overflow        DRC  area
==============  ===========  ====================  ========  ====  =========  ==============  ===  =====================================
syn-w2/w4/w8    channel      synthesis             -85/-73   est.  n/a        n/a             n/a  33,331/33,679/33,895 cells
place-real-1    channel      placement             +34.4     0     n/a        n/a             n/a  63.6% on the plan's core
place-final     channel      placement             +41.9     0     +18.6 SS   none (trial)    n/a  50.3%, 24,114 um2 core
so-ch-1         channel      whole sign-off        +35.1     0     +11.6      none            0    50.9%; IR 2.23%
so-ch-2         channel      layout checks rerun   +31.4     0     +11.2      none            0    50.9%; IR 0.28%
so-ch-3         channel      whole sign-off, PASS  +23.2     0     +11.0      none            0    51.4%; IR 0.32%
top-place-9     top          placement             +79.4     0     +33.8 SS   55 edges        n/a  78.7% of 254,812 um2 core
top-final       top          routed, merged GDS    +88.1     0     +5.9       165 edges       0    die 717.12 x 358.56 um
so-top-1        top          whole sign-off, FAIL  slack ok  0     ok         165 edges       n/a  8 LVS shorts; netlist read error
so-ch-4         channel      whole sign-off, FAIL  +22.5     0     +11.6      none            0    52.8%; IR 0.42%; tie net name
so-ch-5         channel      whole sign-off, PASS  +28.5     0     +9.2       none            0    52.8%; IR 0.28%; 24,089 um2 die
grt-1 to 6      top          global route trials   n/a       n/a   n/a        550 to 0 edges  n/a  runs/top_congestion.rst
top-final-2     top          routed, merged GDS    -0.0 (1)  0     +10.7      none            0    die 710.64 x 355.32 um
flat-1          both levels  flat timing, PASS     0.0 (1)   0     +10.0      n/a             n/a  insertion 451-490 ps SS, skew 38.7 ps
checks-2        both levels  netlist simulations   n/a       n/a   n/a        n/a             n/a  all pass; runs/final_netlist_sims.rst
handoff-1       both levels  hand-off views        n/a       n/a   n/a        n/a             n/a  31 files; runs/handoff.rst
so-top-2        top          whole sign-off, PASS  +82.3     0     +9.6       none            0    IR 1.97%; 252,505 um2 die
rel-ch-1        channel      release, PASS         +28.5     0     +9.2       none            0    clean clone at 527cb4c
rel-top-1       top          release, PASS         +82.3     0     +9.6       none            0    clean clone at cb13dce
bench-2         top          bench and mutants     n/a       n/a   n/a        n/a             n/a  mutants 29/30, 19/20; gatesim 22/22
ci-2            both levels  CI on a clean clone   n/a       n/a   n/a        n/a             n/a  pass in 20 min 7 s; mutants 29/30, 19/20
tap-bist-1      top          netlist simulations   n/a       n/a   n/a        n/a             n/a  BIST from the TAP, clean and macro 53; 5,210 cycles
grid-1 to 7     top          IR trial solves       n/a       n/a   n/a        n/a             n/a  worst VDD 13.68 to 7.08 mV; runs/top_power_grid.rst
top-final-3     top          routed, merged GDS    -0.0 (1)  0     +9.8       none            0    release 1.1 grid; GRT tightest 94%
checks-3        both levels  own checks, PASS      0.0 (1)   0     +9.7       n/a             n/a  insertion 449-492 ps SS, skew 43.3 ps
so-top-3        top          whole sign-off, PASS  +120.0    0     +9.0       none            0    IR 1.32% (1.97% in so-top-2); record
rel-ch-2        channel      release, PASS         +28.5     0     +9.2       none            0    clean clone at 512dfa0
rel-top-2       top          release, PASS         +120.0    0     +9.0       none            0    clean clone at 512dfa0
lru_bench       channel      bench and mutants     n/a       n/a   n/a        n/a             n/a  cache run; mutants 29/30, 19/20
lru_top         top          bench and mutants     n/a       n/a   n/a        n/a             n/a  LRU rounds; mutants 29/30, 19/20
mut-seed7       both levels  mutants, --seed 7     n/a       n/a   n/a        n/a             n/a  channel 28/30, 19/20; top 27/30, 17/20
bench-3         both levels  CI function checks    n/a       n/a   n/a        n/a             n/a  final benches; mutants 29/30, 19/20 at both levels
drc-ch-11-16    channel      DRC, six more draws   n/a       n/a   n/a        n/a             0    135 of 255 windows with the default draw
drc-top-11      top          DRC, one more draw    n/a       n/a   n/a        n/a             0    820 of 2,592 windows with the default draw
handoff-2       both levels  hand-off views        n/a       n/a   n/a        n/a             n/a  31 files, clean clone at 512dfa0
alloc-ch        channel      bench and mutants     n/a       n/a   n/a        n/a             n/a  alloc_wait frames; 29/30, 19/20 default and seed 7
drc-top-12+     top          DRC, more draws       n/a       n/a   n/a        n/a             0    seeds 12 to 14; 1,456 of 2,592 windows with the default draw
rel-ch-3        channel      release, PASS         +28.5     0     +9.2       none            0    clean clone at 18fbfd2; mutants 29/30, 19/20
rel-top-3       top          release, PASS         +120.0    0     +9.0       none            0    clean clone at 18fbfd2; mutants 28/30, 19/20
mut-top-7b      top          mutants, --seed 7     n/a       n/a   n/a        n/a             n/a  27/30, 17/20 as mut-seed7, proofs run to the end
drc-ch-17+      channel      DRC, more draws       n/a       n/a   n/a        n/a             0    seeds 17 to 19; 150 of 255 windows with the others
scatter         channel      bench and mutants     n/a       n/a   n/a        n/a             n/a  scatter frame's own stream, derived bound; 29/30, 19/20
so-ch-6         channel      whole sign-off, PASS  +30.9     0     +12.2      none            0    52.9%, 312 spares; IR 0.35%; record
top-final-4     top          routed, merged GDS    -0.0 (1)  0     +10.5      none            0    612 spares; GRT tightest 90%
checks-4        both levels  own checks, PASS      0.0 (1)   0     +10.3      n/a             n/a  spares within 14.7/16.0 um; skew 38.2 ps
so-top-4        top          whole sign-off, PASS  +101.8    0     +9.5       none            0    IR 1.32%; record
rel-ch-4        channel      release, PASS         +30.9     0     +12.2      none            0    clean clone at b026fea; mutants 29/30, 19/20
rel-top-4       top          release, PASS         +101.8    0     +9.5       none            0    clean clone at b026fea; mutants 28/30, 19/20
handoff-3       both levels  hand-off views        n/a       n/a   n/a        n/a             n/a  31 files with the spares, clean clone at b026fea
ci-3            both levels  CI on a clean clone   n/a       n/a   n/a        n/a             n/a  pass in 20 min 15 s at 1bae763, with the spares
drc-ch-r12      channel      DRC, three draws      n/a       n/a   n/a        n/a             0    seeds 11 to 13 on so-ch-6; 114 of 255 windows with the default
pw-ch-r12       channel      power and IR          n/a       n/a   n/a        n/a             n/a  release 1.2 rebuilt from b026fea: 46.99 mW, IR 0.35%
so-ch-7         channel      whole sign-off, PASS  +25.5     0     +12.8      none            0    gated RTL, 53.15% (over the 53%); 39.75 mW
so-ch-8         channel      whole sign-off, PASS  +24.8     0     +14.1      none            0    52.80%; 39.47 mW (-16.0%); IR 0.24%; record
top-final-5     top          routed, merged GDS    -0.0 (1)  0     +10.1      none            0    on so-ch-8's views; GRT tightest 93%
so-top-5        top          whole sign-off, PASS  +73.0     0     +10.1      none            0    324.2 mW; IR 1.11%; mutants 26/30, 18/20; record
checks-5        both levels  own checks, PASS      0.0 (1)   0     +10.6      n/a             n/a  insertion 466.3-507.1 ps SS, skew 40.8 ps; gating checks
ir-13-basis     both levels  power and IR          n/a       n/a   n/a        n/a             n/a  requirements' basis: channel 0.24% (bound), top 1.17%
rel-ch-5        channel      release, PASS         +24.8     0     +14.1      none            0    clean clone at ccf657f; mutants 30/30, 18/20
rel-top-5       top          release, PASS         +73.0     0     +10.1      none            0    same clone, second run (the first killed for memory)
handoff-4       both levels  hand-off views        n/a       n/a   n/a        n/a             n/a  31 files, 516.8 MB, clean clone at ccf657f
ci-4            both levels  CI on a clean clone   n/a       n/a   n/a        n/a             n/a  pass in 21 min 56 s at f3bfd3d (fail at ccf657f: capture)
drc-ch-r13      channel      DRC, 19 more draws    n/a       n/a   n/a        n/a             0    seeds 11 to 29 on so-ch-8; 170 of 255 windows with the default
drc-top-r13     top          DRC, one more draw    n/a       n/a   n/a        n/a             0    seed 11 on so-top-5; 832 of 2,592 windows with the default
flat-held       both levels  flat timing, bad      n/a       n/a   n/a        n/a             n/a  registers behind a cut clock now judged; 3 bad modes fail
mut-top-14      top          mutants, last_block   n/a       n/a   n/a        n/a             n/a  26/30, 18/20 on a loaded machine; survivor 12 caught
eco1-layout     channel      ECO 1 stage           n/a       n/a   n/a        n/a             0    spare_00, 3 cells, 8 nets rerouted; 0 router violations
so-ch-eco1-1    channel      whole sign-off, FAIL  +24.8     0     +14.1      none            0    unpatched bench checks the old rule; rest passed
so-top-eco1-1   top          whole sign-off, FAIL  n/a       n/a   n/a        n/a             n/a  frozen start was the final DEF itself; killed for memory
drc-ch-eco1     channel      DRC, three draws      n/a       n/a   n/a        n/a             0    seeds 24, 13, 17: all 4 windows of the rerouted wires
so-ch-eco1-3    channel      whole sign-off, PASS  +24.8     0     +14.1      none            0    ECO 1: frozen, 8 nets; 39.47 mW; IR 0.24%; record
so-top-eco1-2   top          whole sign-off        0.0 (1)   0     +10.1      none            0    29 pass; levels read so-ch-eco1-1, then PASS; record
rel-ch-6        channel      release, PASS         +24.8     0     +14.1      none            0    clean clone at 4fa8393, new machine; 30/30, 18/20
rel-ch-eco1-1   channel      release, PASS         +24.8     0     +14.1      none            0    ECO 1; frozen, goals 0 cells, 8 nets; 30/30, 18/20
rel-top-6       top          release, PASS         0.0 (1)   0     +10.1      none            0    new bench (17 runs); mutants 28/30, 18/20
rel-top-eco1-1  top          release, PASS         0.0 (1)   0     +10.1      none            0    frozen 25/25; mutants 27/30, 18/20; 111 min in all
handoff-5       both levels  hand-off views        n/a       n/a   n/a        n/a             n/a  31 files, 516.8 MB, ECO views; channel LEF is 1.3's
ci-5            both levels  CI on a clean clone   n/a       n/a   n/a        n/a             n/a  pass in 17 min 58 s at 4fa8393, with bench-eco1
drc-top-eco1    top          DRC, six more draws   n/a       n/a   n/a        n/a             0    seeds 11 to 16; 1,759 of 2,592 windows with the default
ci-6            both levels  CI on a clean clone   n/a       n/a   n/a        n/a             n/a  pass in 12 min 26 s at 88b7693 (warm build caches)
top-final-6     top          routed, merged GDS    -0.0 (1)  0     +8.3       none            0    on so-ch-9's views; a register 21.0 um from its spares
top-final-7     top          routed, merged GDS    -0.0 (1)  0     +9.1       none            0    spare radius 14 um: 38 clusters, 14.3 um; GRT 96%
so-ch-9         channel      whole sign-off, FAIL  +24.5     0     +6.7       none            0    record only (scan_en timed); 52.74%; 39.43 mW; IR 0.30%
checks-7        both levels  own checks, PASS      0.0 (1)   0     +9.4       n/a             n/a  insertion 483.6-557.3 ps SS, skew 73.7 ps; gating fixed
drc-ch-r15      channel      DRC, four more draws  n/a       n/a   n/a        n/a             0    seeds 11 to 14 on so-ch-9; 120 of 255 windows with the default
so-top-6        top          whole sign-off        0.0 (1)   0     +7.5       none            0    28 pass; levels read so-ch-9; 324.3 mW; IR 1.11%; record
so-ch-10        channel      whole sign-off, PASS  +24.5     0     +6.7       none            0    39.43 mW; IR 0.30%; mutants 30/30, 18/20; record
ir-15-basis     both levels  power and IR          n/a       n/a   n/a        n/a             n/a  requirements' basis: channel 0.30% (bound), top 1.17%
ci-7            both levels  CI on a clean clone   n/a       n/a   n/a        n/a             n/a  pass in 26 min 47 s at 5389335, beside the release run
handoff-6       both levels  hand-off views        n/a       n/a   n/a        n/a             n/a  31 files, 513.2 MB, release 1.5's layouts (working tree)
rel-ch-7        channel      release, PASS         +24.5     0     +6.7       none            0    clean clone at 5389335; 29 checks; 30/30, 18/20
rel-top-7       top          release, PASS         0.0 (1)   0     +7.5       none            0    same clone, alone; 30 checks; 27/30, 18/20; 174 min in all
==============  ===========  ====================  ========  ====  =========  ==============  ===  =====================================

(1) The TCK lockup latches of the top's scan chains borrow time and show 0.0 ps; no endpoint
fails.

Records: ``first_synthesis.rst``, ``channel_placement.rst``, ``top_placement.rst``,
``channel_back_end.rst``, ``channel_signoff.rst``, ``top_back_end.rst``, ``top_signoff.rst``,
``top_congestion.rst``, ``flat_timing.rst``, ``final_netlist_sims.rst``, ``handoff.rst``,
``release.rst``, ``top_power_grid.rst``, ``worst_paths.rst``, ``drc_samples.rst``,
``spare_cells.rst``, ``clock_gating.rst``, ``eco1.rst``. Pictures: ``channel_placed.png``, ``top_placed.png``,
``channel_routed.png`` (so-ch-9 and so-ch-10, release 1.5), ``top_routed.png`` and
``top_congestion.png`` (top-final-7, release 1.5), ``top_ir_before.png``, ``top_ir_after.png``,
``channel_spares.png`` and ``top_spares.png`` (the spares of release 1.5's layouts: so-ch-10 and
top-final-7), ``eco1_routed.png`` and ``eco1_area.png`` (the ECO's routed
channel and the corner around cluster ``spare_00``, from the release clone's build, whose DEF
rel-ch-eco1-1 judged).

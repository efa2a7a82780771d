First synthesis and the choice of WAYS
======================================

The channel was synthesized at SS (all three Vt flavours, registers kept by name) once the
whole RTL was in, and then once more for each accepted associativity on the same RTL
snapshot. The plan estimates 27,000 cells for a channel and sets ``WAYS`` to the value whose
count comes nearest to it.

=====  ======  =========  ============  ==========================
WAYS   cells   registers  area (um2)    worst slack, ideal clocks
=====  ======  =========  ============  ==========================
2      33,331  7,127      11,114.6      -85 ps
4      33,679  7,183      11,157.7      -73 ps
8      33,895  7,271      11,194.2      -73 ps
=====  ======  =========  ============  ==========================

Runs: ``make channel-synth`` (run syn-w4) and the same script on copies of the RTL with the
package's ``WAYS`` changed (syn-w2, syn-w8). Area includes 6,274 um2 of SRAMs (Liberty areas).

The associativity moves the count by about 560 cells, because only the tag stage's
comparators, LRU state and victim choice depend on it. We set ``WAYS = 2``, which comes
nearest to 27,000. Every count is about 6,300 cells over the estimate. The breakdown by unit
(at WAYS = 4, hierarchical synthesis) shows where the cells went:

=====================  ======
unit                   cells
=====================  ======
bicubic                6,119
tag stage              5,340
registers              3,110
mesh buffer            3,095
bank array             2,688
window crossbar        2,671
output packer          2,476
block sequencer        2,187
grid interpolator      2,029
miss queue             1,571
port registers, reset  1,548
reorder buffer         736
read arbiter           105
=====================  ======

The coefficient table (640 flops and two 16-way read muxes) and the bicubic's four vertical
multiply-accumulates are the largest single items. The outline was resized for this count
(see the channel placement record), and the sustained throughput at ``WAYS = 2`` is measured
by the benches' workload runs.

The top's own logic came to 7,723 cells (plan 15,000), with 2,212 registers.

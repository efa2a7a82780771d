Channel whole sign-off: PASS (run so-ch-3)
==========================================

``signoff run signoff/dwp_channel.toml --record`` on the channel rebuilt from the RTL with the
lookahead probe (``make channel-backend channel-views``), with the benches that bound
throughput and refill traffic. The last line:

::

    SIGNOFF PASS dwp_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Since the first whole run (so-ch-1) the four fixes were the denser core straps and the macro
grid over the register file (``ir``), the allowance for the constant low write address bits
(``structure``), the bench's reset monitor and the RTL assertions armed after four reset cycles
(``gatesim``, which judged unreset state from random starts), and the benches' performance and
traffic bounds (``mutants``, 80% to 93%).

========================  ===========================================
figure                    value
========================  ===========================================
setup slack               +23.2 ps (SS, every mode); +320 ps FF, +277 ps TT
hold slack                +11.0 ps (FF); +21.8 ps TT, +34.4 ps SS
clock latency (SS)        204 ps mean; skew 33.7 ps; port skew 8.8 ps
clock slew (TT)           33.5 ps
IR drop                   0.32% (2.24 mV) (estimate)
power                     47.1 mW, 30.8 mW of it in the SRAMs (estimate)
router violations, DRC    0, 0; LVS clean
utilization               51.4%; 38,536 placed cells; 34,282 at synthesis
mutants                   28 of 30 over all modules, 19 of 20 in control logic
========================  ===========================================

The figures are in ``runs/signoff.csv``. Power and IR rest on the SRAMs' typical-only Liberty
and are estimates. The shift mode's setup slack (+6.4 ns at SS) is against the 10 ns shift
period.

Clock gating (release 1.3)
==========================

In release 1.2 the channel's front, cache and back gates took the channel's ``busy`` as their
enable, the same term as the channel-level gate at the top, and the register gate was always on.
While a channel ran, the stage level therefore gated nothing, and every SRAM, the coefficient
table and the mesh FIFO were clocked on every cycle. Release 1.3 changes the RTL after freeze so
that each stage-level gate follows its own part's work, adds gates for the configuration
storage, the mesh FIFO and each SRAM clock pin, and recovers the power. The plan is in the
Klondike-DWP specification (sections Clocking and Power) and its review in the design review
(rows G1 to G9). Nothing changes at the ports.

Where the power went
--------------------

Run pw-ch-r12 is the sign-off's power and IR run (``--only power,ir``) on release 1.2's channel,
rebuilt from ``b026fea`` on this machine: 46.99 mW, the figure of so-ch-6. The workload is the
channel bench's ``workload`` run on the final netlist, 20,118 engine cycles of one 256 x 72 frame.
The channel's activity in that run, counted with a bind on the RTL (the first counts, before the
RTL change, and ``make gating-activity`` after it):

.. list-table:: Work in the workload run (20,025 edges of the frame, 20,118 of the whole run)
   :header-rows: 1
   :widths: 44 28 28

   * - part
     - cycles with work
     - share
   * - mesh SRAM (node reads and word writes)
     - 416
     - 2.1%
   * - each bank (18,432 window reads, 288 refill writes)
     - 18,720
     - 93.5%
   * - reorder buffer write port, read port
     - 18,432 each
     - 92.0%
   * - mesh FIFO (mesh beats)
     - 48
     - 0.2%
   * - configuration and coefficient registers (register writes)
     - 10
     - 0.05%
   * - back end (a valid bank word, window or filter stage)
     - 18,432 windows
     - 92.0%

The SRAMs' Liberty view puts a macro's whole energy on its clock pin, enabled or not, so each
256x64 macro drew 2.81 mW and the register file 5.49 mW whatever its work. From those two tables
the specification (section Power) derives what each gate can save, 8.1 mW in all, and the target
of at least 10% (at most 42.3 mW).

Checks of the change
--------------------

- ``make gating-ports`` ran every bench run of both levels, seeds 1 and 2, on release 1.2's RTL
  and on this RTL, with a port trace bound to the design: 20 channel runs and 22 top runs wrote
  the same traces line for line and the same FIGURE lines (0.921 and 0.864 pixels a cycle at seed
  1, BIST 5,220 cycles). Its bad case, a copy whose crossbar does not open the back-end gate for
  a bank word, fails 12 of 20 channel runs (``make gating-ports-bad``).
- ``make gating-registers`` ran every bench run once with the channel's gates held open and once
  as designed and compared every signal of the design at every time step: 4,119 signals in 10
  channel runs and 33,755 in 11 top runs, all equal. So no gate ever closed on an edge that
  changed a register. Its bad case drops the packer's ``back_ready`` term: the ports stay equal
  and the comparison fails at ``back_ready`` 14.5 ns into the run (``make gating-registers-bad``).
- ``make gating-bist-stuck``: with bank 3's gate enable stuck at 0, March C- reports macro 3 (fail
  bits 0x008). The run starts from zero, since a macro that is never clocked keeps an unknown
  output in four states, which the collar's compare cannot flag.
- The sign-off runs of the new RTL score 30 of 30 mutants and 18 of 20 in control logic at the
  channel (so-ch-7 and so-ch-8). Survivor 93 makes the reorder buffer's gate term high in more
  cycles than needed, which opens the gate on edges where nothing changes. No port or register
  shows it, and it is listed in the testbench notes with the grid interpolator's timing-only
  survivor (96).

Layout
------

The first build of the gated channel (so-ch-7) passed sign-off but placed at 53.15%, over the
53% limit. Three causes came out of its netlist, each against release 1.2's:

- The tree builder split the stage trees into leaves of 24 to 32 registers, against 33 to 58
  before, and built 305 buffers against 181. Leaves of up to 50 registers (``CTS_CLUSTER_SIZE``)
  brought it back to 182 to 195.
- Hold repair put about 190 more buffers ahead of the SRAM inputs. An SRAM pin's clock now shares
  only the root with the registers that drive its inputs, so the derate costs those paths about
  2 x 5% of 190 ps. Each SRAM pin now comes 20 ps before the registers' mean arrival. The first
  try at that also showed the SRAM gates balanced like registers by the builder, so that a pin
  came up to 79 ps late: the SRAM gates now leave the root net for the tree and join the nearest
  register gate's clock net after it.
- Scan inputs needed 380 hold buffers against 340, because neighbours in a chain sat under
  different gates. Each stripe is now walked one gate at a time: 105.

The layout constraints also stopped timing ``test_mode``, which every mode holds constant, after
repair had been buffering its paths into the SRAM enables. The final channel places at 52.80%
(so-ch-8) with 1,093 hold buffers (1,341 in release 1.2).

Before and after
----------------

Before is release 1.2 (so-ch-6, so-top-4 and pw-ch-r12), after is so-ch-8 and so-top-5. Power and
IR rest on the SRAMs' typical-only Liberty and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - figure
     - channel before
     - channel after
     - top before
     - top after
   * - power in the workload (mW)
     - 46.99
     - 39.47
     - 384.9
     - 324.2
   * - clock network, registers, combinational, SRAMs (mW)
     - 3.84, 9.31, 3.07, 30.77
     - 3.07, 7.03, 3.04, 26.33
     - 
     - 
   * - static IR drop (sign-off basis)
     - 0.35%
     - 0.24%
     - 1.32%
     - 1.11%
   * - static IR drop, requirements' basis
     - 0.35%
     - 0.24% (upper bound)
     - 1.32%
     - 1.17%
   * - setup at SS (ps)
     - +30.9
     - +24.8
     - 0.0 / +101.8
     - 0.0 / +73.0
   * - hold at FF (ps)
     - +12.2
     - +14.1
     - +9.5
     - +10.1
   * - utilization
     - 52.89%
     - 52.80%
     - n/a
     - n/a
   * - cells placed (synthesis)
     - 38,625 (34,282)
     - 38,092 (33,843)
     - 16,077
     - 16,029

On the requirements' basis every SRAM draws at least its stated power (2.5 mW for a 256x64,
0.8 mW for the 32x46). Gated, the banks draw 2.64 mW and the register file 5.06 mW, above those
figures, and the mesh SRAM 0.18 mW, 2.32 mW short. Run ir-ch-13-basis adds 2.32 mW to all nine
256x64 macros, since the sign-off adds a macro's figure to every instance of it: 60.35 mW in all,
an upper bound. Its drop is 0.24% (1.71 mV), the same as without the addition: in both solves the
worst point is the reorder buffer's supply pin at (111.1, 101.2) um, on the register file's own
strap grid, which the 256x64 macros' current does not cross. Run ir-top-13-basis
counts each partition at 41.79 mW (39.47 mW and the mesh SRAM's 2.32 mW): 342.8 mW in all and a
drop of 1.17% (8.20 mV).

By unit and group, in mW (``scripts/power_breakdown.py`` on the two runs' per-instance tables).
Synthesis flattens the logic, so gates keep no unit's name and stand in "unnamed logic":

.. list-table::
   :header-rows: 1

   * - unit
     - run
     - clock network
     - registers
     - combinational
     - SRAMs
     - leakage
     - total
   * - u_bank_array
     - pw-ch-r12
     - 0.00
     - 0.46
     - 0.00
     - 22.48
     - 1.03
     - 22.94
   * - u_bank_array
     - so-ch-8
     - 0.00
     - 0.46
     - 0.00
     - 21.09
     - 1.03
     - 21.54
   * - u_rob
     - pw-ch-r12
     - 0.00
     - 0.20
     - 0.00
     - 5.49
     - 0.13
     - 5.69
   * - u_rob
     - so-ch-8
     - 0.00
     - 0.20
     - 0.00
     - 5.06
     - 0.13
     - 5.26
   * - u_mesh_buffer
     - pw-ch-r12
     - 0.00
     - 1.29
     - 0.00
     - 2.81
     - 0.13
     - 4.10
   * - u_mesh_buffer
     - so-ch-8
     - 0.00
     - 0.12
     - 0.00
     - 0.18
     - 0.13
     - 0.30
   * - clock tree
     - pw-ch-r12
     - 3.84
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 3.84
   * - clock tree
     - so-ch-8
     - 3.07
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 3.07
   * - unnamed logic
     - pw-ch-r12
     - 0.00
     - 0.00
     - 2.12
     - 0.00
     - 0.02
     - 2.12
   * - unnamed logic
     - so-ch-8
     - 0.00
     - 0.00
     - 1.96
     - 0.00
     - 0.01
     - 1.96
   * - u_bicubic
     - pw-ch-r12
     - 0.00
     - 1.40
     - 0.00
     - 0.00
     - 0.00
     - 1.40
   * - u_bicubic
     - so-ch-8
     - 0.00
     - 1.36
     - 0.00
     - 0.00
     - 0.00
     - 1.36
   * - u_tag_stage
     - pw-ch-r12
     - 0.00
     - 1.16
     - 0.00
     - 0.00
     - 0.00
     - 1.16
   * - u_tag_stage
     - so-ch-8
     - 0.00
     - 1.15
     - 0.00
     - 0.00
     - 0.00
     - 1.15
   * - u_regs
     - pw-ch-r12
     - 0.00
     - 1.06
     - 0.00
     - 0.00
     - 0.00
     - 1.06
   * - u_regs
     - so-ch-8
     - 0.00
     - 0.09
     - 0.00
     - 0.00
     - 0.00
     - 0.09
   * - buffers
     - pw-ch-r12
     - 0.00
     - 0.00
     - 0.92
     - 0.00
     - 0.01
     - 0.92
   * - buffers
     - so-ch-8
     - 0.00
     - 0.00
     - 1.08
     - 0.00
     - 0.01
     - 1.08
   * - u_out_pack
     - pw-ch-r12
     - 0.00
     - 0.90
     - 0.00
     - 0.00
     - 0.00
     - 0.90
   * - u_out_pack
     - so-ch-8
     - 0.00
     - 0.86
     - 0.00
     - 0.00
     - 0.00
     - 0.86
   * - u_window_xbar
     - pw-ch-r12
     - 0.00
     - 0.73
     - 0.00
     - 0.00
     - 0.00
     - 0.73
   * - u_window_xbar
     - so-ch-8
     - 0.00
     - 0.71
     - 0.00
     - 0.00
     - 0.00
     - 0.71
   * - u_grid_interp
     - pw-ch-r12
     - 0.00
     - 0.65
     - 0.00
     - 0.00
     - 0.00
     - 0.65
   * - u_grid_interp
     - so-ch-8
     - 0.00
     - 0.65
     - 0.00
     - 0.00
     - 0.00
     - 0.65
   * - u_block_seq
     - pw-ch-r12
     - 0.00
     - 0.58
     - 0.00
     - 0.00
     - 0.00
     - 0.58
   * - u_block_seq
     - so-ch-8
     - 0.00
     - 0.57
     - 0.00
     - 0.00
     - 0.00
     - 0.57
   * - u_miss_queue
     - pw-ch-r12
     - 0.00
     - 0.44
     - 0.00
     - 0.00
     - 0.00
     - 0.44
   * - u_miss_queue
     - so-ch-8
     - 0.00
     - 0.43
     - 0.00
     - 0.00
     - 0.00
     - 0.43
   * - channel registers
     - pw-ch-r12
     - 0.00
     - 0.40
     - 0.03
     - 0.00
     - 0.00
     - 0.42
   * - channel registers
     - so-ch-8
     - 0.00
     - 0.38
     - 0.01
     - 0.00
     - 0.00
     - 0.38
   * - u_read_arbiter
     - pw-ch-r12
     - 0.00
     - 0.04
     - 0.00
     - 0.00
     - 0.00
     - 0.04
   * - u_read_arbiter
     - so-ch-8
     - 0.00
     - 0.04
     - 0.00
     - 0.00
     - 0.00
     - 0.04
   * - all
     - pw-ch-r12
     - 3.84
     - 9.31
     - 3.07
     - 30.77
     - 1.32
     - 46.99
   * - all
     - so-ch-8
     - 3.07
     - 7.03
     - 3.04
     - 26.33
     - 1.32
     - 39.47

What was not checked
--------------------

- All power and IR figures are estimates on the SRAMs' typical-only Liberty, whose clock pin
  carries a macro's whole energy. On silicon a macro with its enable low may draw far less, so
  the SRAM gates' share of the saving may be smaller there.
- The gating checks run the benches at RTL. The final netlists run the sign-off's workload, BIST
  and reset simulations, not the register comparison.
- Mutants that open a gate in more cycles than it needs cannot be shown by any port or register
  and stay as survivors.

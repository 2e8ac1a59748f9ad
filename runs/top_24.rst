Run top-24: ECO rounds on run top-23's route repair
===================================================

Run top-24 is the top's ECO stage run again on the route repair's database of run top-23 (the mended RTL of commit 0a333fc), in that run's build folder, with the files of commit 975d554 and sign-off's SS, TT and FF extraction of the route repair (the step in record top-23). The round ran as ``make tobol_sq-eco NUM_CORES=14``, and the steps, rounds and whole run after it as the lines of ``make signoff``'s top part, by hand in the same order.

Round 1
-------

Record top-23 showed that the clock delay on the slots' clock gates was what made the first attempt's hold repair and reroute so large. Two defaults changed for this run:

- The clock delay covers the read return registers and the skid register only (57 leaf nets, five ``BUFx2`` each), commit a5897f5.
- Up to eight swap passes (commit 975d554). Each pass of ``repair_timing`` stops once the placement estimate meets its 10 ps margin, and the estimate reads the drain's long select nets about 40 ps better than the extraction, so a pass gains only part of the way. A probe of three passes on sign-off's SS extraction read -31.7, -22.4 and -9.1 ps.

The slot gates' enable path, left without delay, was closed by upsizing in the passes:

.. code-block:: text

   [INFO FLW-0991] before: slow setup -68.1 ps (TNS -3028.0), hold -2.4 ps (TNS -4.4); fast setup 188.8 ps (TNS 0.0), hold -26.0 ps (TNS -548.3); typical setup 137.4 ps (TNS 0.0), hold -6.1 ps (TNS -8.6); 116 slew and 0 capacitance violations
   [INFO FLW-0938] swap pass 1: setup -31.6 ps on sign-off's extraction
   [INFO FLW-0938] swap pass 2: setup -22.4 ps on sign-off's extraction
   [INFO FLW-0938] swap pass 3: setup -18.1 ps on sign-off's extraction
   [INFO FLW-0938] swap pass 4: setup -1.0 ps on sign-off's extraction
   [INFO FLW-0938] swap pass 5: setup 2.7 ps on sign-off's extraction
   [INFO FLW-0938] swap pass 6: setup 11.2 ps on sign-off's extraction
   [INFO RSZ-0038] Inserted 59 buffers in 68 nets.
   [INFO RSZ-0046] Found 418 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 631 hold buffers.
   [INFO FLW-0993] 20 repair buffers legalized more than 20 um from their place were undone, the farthest wire33976 (BUFx12_ASAP7_75t_L) at 45.0 um from 156.8 150.8
   [INFO FLW-0984] 1401 cells added, 0 removed, 23 resized, 37 swapped in flavour, 0 moved; wires of 602 nets destroyed
   [INFO FLW-0934] the wires of all 58026 signal nets destroyed, routed again on their guides

Hold repair began at -86.1 ps on the scan input of ``u_drain.bank_return_addr[2]``: most of the 418 endpoints are scan links from registers that keep their clock into the delayed ones. It inserted 631 buffers, against 1,928 with the slot gates delayed as well.

The complete reroute of the 58,026 signal nets took 2 hours 10 minutes on 14 threads and followed the base's detailed route closely, where the first attempt (record top-23) had stalled:

.. code-block:: text

   iteration        0       1       2      3      4     5     6     7     8
   base (top-23)  32,638  10,640   8,881    956    213    32    25    25     2
   round 1        34,146  10,629   8,928    633     83    40    27    27    14

The 14 markers left are all of type Recheck on one net, ``net19956``, a scan enable net of the drain's slots, which the router did not finish. Sixteen more iterations on that net alone (the marker repair, each a pass over the whole die) held at 14, so the round ended with the net unfinished. The whole round took 3 hours 25 minutes (12,277 s).

The round's own figures, on the flow's extraction of its routed result:

.. code-block:: text

   [INFO FLW-0992] after round 1: slow setup -107.8 ps (TNS -234.9), hold -74.4 ps (TNS -501.7); fast setup 187.1 ps (TNS 0.0), hold -59.7 ps (TNS -409.7); typical setup 103.8 ps (TNS 0.0), hold -63.0 ps (TNS -316.8); 65 slew and 0 capacitance violations

Sign-off on round 1
-------------------

``signoff run signoff/tobol_sq.toml -D variant=eco --only slack,electrical -j 8`` on the round's database gave the same figures:

.. code-block:: text

   FAIL  slack        29 of 36 items passed, 230 s
         fail setup/func/SS: -0.10783 ns (at least 0), u_steer.g_load_bus[0].bus_addr[17]$_DFF_P_/QN to u_bank3/ld0_addr[17]; 13 of 17774 endpoints miss, by 0.2361 ns in all
         fail hold/func/SS: -0.074396 ns (at least 0), u_drain.drain_data[44]$_DFFE_PP_/QN to u_drain.bank_return_data[7]$_DFF_P_/SI; 38 of 17794 endpoints miss, by 0.5017 ns in all
         fail hold/func/FF: -0.059677 ns (at least 0), u_overflow.g_search[1].u_search.query_mask_q5[4]$_DFF_P_/QN to u_drain.bank_return_data[6]$_DFF_P_/SI; 82 of 17794 endpoints miss, by 0.3977 ns in all
   FAIL  electrical   7 of 13 items passed, 229 s
         fail slew/func/SS: 65 pins over; worst u_bank2/ld0_addr[17] 1.326 ns (at most 0.32), place17119/A 1.013 ns (at most 0.32)

The drain's setup misses are gone but for one slot register (-5.8 ps), against 153 endpoints at -68.1 ps before:

.. code-block:: text

   endpoint                                        route repair    round 1
   u_drain.g_slot[0].u_gate.u_gate/ENA             -68.1 ps        met
   u_drain.bank_return_data[16]                    -67.7 ps        met
   u_drain.drain_data[19]                          -51.2 ps        met
   u_drain.g_slot[2].stored[9]                     -45.1 ps        -5.8 ps
   g_merge[1].u_merge.overflow_younger             met             -31.4 ps
   u_bank3/ld0_addr[17], u_bank2/ld0_addr[17]      met             -107.8 ps, -54.1 ps

Two faults of the round itself make the worst figures:

- The query address bit 17 of load port 0 reaches the banks through ``place17120``, a repair buffer ``wire33931`` (``BUFx16f``) that the round's slew repair inserted, and ``place17119``, both ``BUFx3``. Once routed, ``place17119`` sees 1.01 ns of slew at its input and the bank pins 1.33 ns, so a repair that was judged on the placement estimate went badly wrong on this net. It accounts for the -107.8 ps.
- The scan links into the delayed registers miss hold by up to 74 ps at SS, where the round had repaired them to +1 ps. The misses are at the read return registers' scan inputs. A probe with OpenSTA on round 1's database and sign-off's FF extraction shows the cause at the worst one: the chain's last ``BUFx2`` drives the leaf net's four return registers, spread around the chain at their centre, over 31.3 fF of wire, so their clock pins see 152 ps of slew and 44 ps of wire delay. Seven hold buffers (75 ps) were not enough for it:

  .. code-block:: text

          4    9.8   13.0   26.6  297.9 ^ clkbuf_leaf_219_core_clk_regs/Y (BUFx8_ASAP7_75t_L)
          1    0.6    5.0   13.2  311.1 ^ eco_skew_6_1/Y (BUFx2_ASAP7_75t_L)
          ...
          4   31.3   96.1   28.2  371.1 ^ eco_skew_6_5/Y (BUFx2_ASAP7_75t_L)
                    152.4   43.8  414.9 ^ u_drain.bank_return_data[6]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                        -59.7   slack (VIOLATED)

  The same slew would also fail sign-off's clock slew limit (60 ps at TT), which the step did not run.

Round 2
-------

The second round (``make tobol_sq-eco2``) started at 00:23 on round 1's database and sign-off's extraction of it. Its size step upsizes the buffers on the setup paths one at a time, each kept only if the sum of setup and hold shortfalls on the extraction falls: ``place17119`` to ``BUFx6f`` and ``place17120`` to ``BUFx12f`` took that sum from -388.1 to -293.0 ps. It also resized buffers of the clock tree (``clkbuf_0_core_clk`` from ``BUFx24`` to ``BUFx12``, the ``delaybuf_*_core_clk`` chain to ``BUFx12f``), since a slower root or trunk moves every register's capture together and some of the misses are hold misses; that changes the flat clock tree, which was not measured.

That first attempt then stopped where the round applies the sizes:

.. code-block:: text

   [INFO FLW-0949] 22 buffers upsized: setup -22.79 ps (was -107.83), hold -74.40 ps (was -74.40), -32.79 ps short of the margin in all; 1374 s
   [ERROR FLW-0952] .../eco2/eco_sizes.txt: clkbuf_3_1_0_u_steer.g_load_bus[0].u_gate.gated_clk is not a BUFx24_ASAP7_75t_L, or BUFx12f_ASAP7_75t_L is no cell

The size list holds timing names, in which bus brackets are plain, while the database escapes them, so the round now looks a name up in both forms. The size step also no longer takes buffers of the clock tree (pins with a clock on them), nor cells above its ladder, which it had "upsized" to smaller cells (commit bb8599b). The second round started again at 01:07 with these files, followed by its step, the third round and the whole run. Without the clock tree's buffers the size step reached less, and the round's first swap pass did the rest:

.. code-block:: text

   [INFO FLW-0949] 13 buffers upsized: setup -53.39 ps (was -107.83), hold -74.40 ps (was -74.40), -94.17 ps short of the margin in all; 620 s
   [INFO FLW-0953] 13 buffers upsized from .../eco2/eco_sizes.txt; setup -53.4 ps at the slow corner on sign-off's extraction
   [INFO FLW-0938] swap pass 1: setup 11.0 ps on sign-off's extraction
   [INFO RSZ-0038] Inserted 7 buffers in 37 nets.
   [INFO RSZ-0046] Found 226 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 16 hold buffers.
   [INFO FLW-0984] 286 cells added, 0 removed, 26 resized, 5 swapped in flavour, 0 moved; wires of 292 nets destroyed
   [WARNING FLW-0915] DRT-1231 on _02858_, retry 1 of 4: the wires of the 1 nets named so far destroyed, routing again

It also put a buffer in the middle channel beside 15 bank outputs over 304 ps. Its route, with every other wire kept, had met DRT-1231 and was retrying when this record was written (01:45), so round 2 has no routed result or sign-off figure here. Hold repair reported 226 endpoints below its 3 ps margin on the estimate but needed only 16 buffers; whether the scan links into the delayed registers are among the repaired ones was not read.

Not checked
-----------

- Rounds 2 and 3, their sign-off steps, the whole sign-off run, the hand-off views and the own checks on the mended RTL had not finished when this record was written, so the top on the mended RTL still has no sign-off result, and no figure of the README's targets table comes from its rounds.
- Sign-off's routing check did not run on round 1's database; the unfinished scan enable net was read only from the router's markers.
- The clock delay chains and the second round's clock buffer sizes were not read by ``make clock-tree-check``.

Next
----

- The load address net: the round's slew repair put ``wire33931`` between two ``BUFx3`` on ``ld_addr[17]``, and it routed with over 1 ns of slew. Either slew repair in the first round is judged after its buffers are legalized and their nets estimated again, or the repair buffers of nets that leave a bank's pins are undone like the far ones.
- The delay chains: a last stage strong enough for the leaf net's spread (a ``BUFx2`` cannot drive 31 fF of clock wire within the clock slew limit), or one chain for each group of nearby sinks, and hold repair run once the chains' nets are estimated from their legalized places.
- The unfinished scan enable net ``net19956``: route it again on its own with the wires of its neighbours destroyed, as the DRT-1231 retries do.

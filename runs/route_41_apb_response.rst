Route 41: the APB response fix, and the clock trim of the earliest groups
=========================================================================

Fault
-----

A four-state run of test ``reset_core`` failed at ``clk`` cycle 22303 with ``apb_prdata`` unknown on a
session read that completed while ``rst_n`` was low. Traced through the RTL of release 1.0, the read had
finished, and its acknowledge was already in the APB side's synchronizer when
``rst_n`` fell. The reset cleared the acknowledge, but the bridge completed the access normally and
copied ``response_data``, which the reset term in the response register's clock-gate enable
(``rtl/oed_apb_core.sv``) had loaded again from the parse-state read since the reset began::

    C 20955600 cycle=22270 core.state=RESPOND ack=1 resp_data=00000000   read done
    R 20962487 rst_n=0
    C 20964069 cycle=22279 core_reset=1 ack=0 resp_data=00000003         the reset reloads it
    C 20968774 cycle=22284 op_rdata=xxxxxxxx resp_data=xxxxxxxx
    P 20977331 br.state=WAIT ack_sync=1 complete=1 cerr=0 cdata=xxxxxxxx
    P 20987333 prdata=xxxxxxxx pslverr=0 pready=1                         cycle 22303

In two states the same access returned 0x00000000 without an error. The new test ``reset_crossing``
reads with no traffic and lets ``rst_n`` fall 0.25 to 4 ``pclk`` cycles before the access ends:

=====================================  ==============================  ==========================
``rst_n`` falls before the end          before the fix                  with the fix
=====================================  ==============================  ==========================
0.17 to 1.14 ``pclk`` cycles            normal, correct data            normal, correct data
1.41 to 2.90 ``pclk`` cycles (7 reads)  normal, data unknown (zero in   normal, correct data
                                        two states)
3.21 to 3.88 ``pclk`` cycles            error                           error
=====================================  ==============================  ==========================

Fix
---

Commit ``91b6a8b`` leaves the reset out of that gate, so the register holds the read data through a
core reset, as the bridge's holding registers already did. The specification, the interface (a read
whose acknowledge crossed completes normally) and the design review (row S4) say so, and
``reset_crossing`` is part of the bench and of sign-off's run list. On the RTL the bench passed all 12
runs; the four-state ``reset_core`` and ``reset_crossing`` passed. Synthesis gave 49,351 cells (49,095
before), so placement, tree and routing all changed.

Clock trim of the earliest groups
---------------------------------

The flow of route 38 on the new netlist gave 29.3 ps of register skew in the flow's clock report, and
the threshold-voltage trim changed nothing: the earliest groups, behind root leaf buffers and the
ingress and fetch gate copies, had no SLVT cell on their branch to slow. The trim stage now first gives
each group within 4 ps of the earliest one delay buffer (BUFx2_ASAP7_75t_SL) beside its driver, routes
only the nets whose pins changed, and then trims both ends by threshold voltage. On the routed database,
spread of the group means in the late arrival at SS:

=======================================  =======  ===========  ====================
trim                                     buffers  Vt changes   spread (ps)
=======================================  =======  ===========  ====================
none                                     0        0            32.4
Vt only                                  0        4            28.8
delay within 3 ps, then Vt               12       5            25.1
delay within 4 ps, then Vt (kept)        14       6            24.2
delay within 5 ps, then Vt               78       4            23.7
=======================================  =======  ===========  ====================

The detailed router left no violation after the ECO in each case. The latest groups (window entries 0
to 3 and the ingress hold gate copies) set the upper end, which no threshold change moved further.

Sign-off
--------

``signoff run signoff/oed.toml --record -j 12`` on route 41 (final DEF sha256 ``8304a17af21b8121``)::

    PASS  gatesim      24 of 24 items passed, 586 s
    PASS  clocks       16 of 16 items passed, 1309 s
    figures: ... synth_cells=49351 ... cell_area_um2=10108 ... power_mw=165.51 ... setup_slack_ns=0.049878 hold_slack_ns=0.007864 ...
    SIGNOFF PASS oed: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==================================  ==========================  ==========================  ==========================
figure (sign-off report)            route 32                    route 38                    route 41
==================================  ==========================  ==========================  ==========================
register skew at SS                 58.6 ps                     29.5 ps                     25.4 ps
port registers from the mean        35.3 ps                     16.8 ps                     10.7 ps (limit 47.05)
mean clock arrival at SS            271.6 ps                    307.8 ps                    287.6 ps
clock-pin slew at TT                36.0 ps                     36.5 ps                     35.9 ps
setup slack, func, SS / TT / FF     +38.5 / +158.2 / +221.6 ps  +44.5 / +196.1 / +252.4 ps  +49.9 / +184.8 / +245.3 ps
hold slack, func, SS / TT / FF      +24.9 / +13.4 / +8.0 ps     +22.9 / +13.9 / +8.0 ps     +17.1 / +13.0 / +7.9 ps
hold slack, shift, FF               +8.0 ps                     +8.0 ps                     +7.9 ps
static drop, worse rail             1.71%                       1.74%                       1.71%
power                               162.85 mW                   168.27 mW                   165.51 mW
cell area                           9,956 um2                   10,523 um2                  10,108 um2
synthesized cells                   49,095                      49,095                      49,351
placed standard cells               62,297                      66,065                      62,768
hold buffers                        3,740                       4,277                       3,622
SLVT share                          7.9%                        7.0%                        8.9%
bus-plan items failed               42                          45                          41
==================================  ==========================  ==========================  ==========================

The bus plan still fails. With the new placement 126 carry-read and 13 writeback nets of pair A cross
bank 2 (377 and 134 in route 38), but pair B's writeback crosses bank 2 on 584 nets against 512, M2
takes 20.0% of the bank-2 spine, and the bank select hop is 263 um against a derived 160 um.

Not checked: a second seed or thread count of the flow, the four-state run of the final netlist with
``reset_crossing`` (``make xcheck`` runs its own reset sequence), and the effect of the fix on the
three surviving mutants, which sign-off's mutants check reported as before (100% of all mutants and
85% of control mutants killed).

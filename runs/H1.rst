H1: where the hold buffers of the derivative sit, and why
==========================================================

The routed one-lane derivative of run D3 (final DEF SHA-256 ``3a452756...``) holds 3,697 hold
buffers. ``scripts/hold_buffers.py`` sorts them by the sinks of each chain: 314 at SRAM pins, 9 at
ports, 477 on scan and 2,897 others (95 and 3,116 before a fix described below). This run follows
every chain to the hold paths that pass
through it. For each chain it reads the clock leaves at both ends, and what the path would need
with its hold buffers taken off. Nothing in the layout, the flow or the constraints was changed.

Method
------

``scripts/hold_hops.tcl`` reads the routed DEF with the extraction of the flow at one corner and
the constraints of one mode. In function mode ``scan_en`` is left free, as the hold repair of the
flow has it. A chain
starts at a hold buffer that no other hold buffer drives and takes every hold buffer that it feeds,
which gives 1,599 chains. The script times the worst early path through the first buffer of each
chain to every endpoint, with the clock paths at both ends, and times the same path again without
the derates. ``scripts/hold_hops.py`` then picks the binding path of each chain, which is the path
left with the least slack once the delay of its hold buffer stages is subtracted (their cell arcs
and the wires into them). It sorts the chains into four classes:

* None needed. The path meets hold with every hold buffer taken off.
* Short path. The path fails even with a skew of zero after CRPR.
* Skew, derates. A zero skew would meet it, and so would the same path without the derates.
* Skew, nominal. A zero skew would meet it, but the path without derates still fails.

The skew of a path is the late capture clock arrival less the early launch arrival and the CRPR
credit. The buffers that a path needs are its deficit divided by the mean delay of its own hold
buffer stages, rounded up. Some binding paths pass more than one chain (145 chains in 70
groups), and such a group takes what its worst path needs, shared out by chain size.

Commands
--------

Here ``$(check_layout)`` stands for the layout check command of ``tools/tools.mk`` at four threads
(``CHECK_THREADS=4``), pinned to cores 0 to 3. The inputs were first copied to
``build/hold-1lane``.

.. code-block:: text

    H=build/hold-1lane
    python3 scripts/hold_buffers.py $H/final.def --out $H/hold_buffers.txt
    HOLD_DEF=$H/final.def HOLD_SPEF=$H/final.spef HOLD_CORNER=FF HOLD_SDC=constraints/func.sdc \
      HOLD_OUT=$H/func_FF.tsv HOLD_REPORT_CHAINS="hold4417 hold5493 hold6100 hold6911 hold6062" \
      scripts/layout_check.sh $H/func_FF.log taskset -c 0-3 $(check_layout) scripts/hold_hops.tcl
    # the same at SS (func_SS), and with HOLD_SDC=constraints/shift.sdc at FF and SS (shift_FF,
    # shift_SS), without HOLD_REPORT_CHAINS
    HOLD_DEF=$H/stages/cts.def HOLD_SPEF=placement HOLD_CORNER=FF HOLD_OUT=$H/cts_func_FF.tsv \
      scripts/layout_check.sh $H/cts_func_FF.log taskset -c 0-3 $(check_layout) scripts/hold_hops.tcl
    python3 scripts/hold_hops.py $H/func_FF.tsv --buffers-report $H/hold_buffers.txt \
      --also func_SS=$H/func_SS.tsv --also shift_FF=$H/shift_FF.tsv --also shift_SS=$H/shift_SS.tsv \
      --stage cts=$H/stages/cts.def --stage global_route=$H/stages/global_route.def \
      --stage eco_hold=$H/stages/eco_hold.def --stage eco_hold_final=$H/stages/eco_hold_final.def \
      --out $H/hold_hops.txt
    python3 scripts/hold_hops.py $H/cts_func_FF.tsv --out $H/hold_hops_cts.txt

``make derivative-hold-hops`` runs the same sequence on ``build/1lane`` without the clock tree
stage's table and the printed chains, and wrote the same ``hold_hops.txt`` apart from its paths
(15 s). Each timing session took 1.7 to 2.9 s, and the whole sequence took 14.2 s of wall time. A second
run of the sequence gave the same FF table byte for byte.

.. list-table:: Inputs
   :header-rows: 1

   * - File
     - SHA-256
   * - ``build/1lane/final.def``
     - ``3a452756399b164a833e0f7e66ec2bd737f62db2a34a8ab77b9afd508e6404e8``
   * - ``build/1lane/final.spef``, the flow's extraction
     - ``be5b81e9350859b812edd7e0444d4166bb9e87b2b31e7f7b90dc50959e8989e9``
   * - ``build/1lane/cts.def``
     - ``d1d69c402376001d992693fb713aee5396c9f08885c702035593e1e9c95d5038``
   * - ``build/1lane/global_route.def``
     - ``f3b1233315755a2377f654dc2c3e05bbbf775ea6034ce84187072b60633821cf``
   * - ``build/1lane/eco_hold.def``
     - ``44b47b3a4198007be117cf1cb7e51c2f98470ef673ddad748a52cc78cc8d81ea``
   * - ``build/1lane/eco_hold_final.def``
     - ``516080e84ecc50b92df7ff343002f03015420a62df38896cdeb746a4075d34dc``
   * - ``constraints/func.sdc``
     - ``001d5b1d7d7b95408d9bec83bd16529a8d700faa39721024671a91d46c2c67d6``
   * - ``constraints/shift.sdc``
     - ``1935809a568fcdd2f059f3f034e0293c1a1bd6a8467ae64fc488f998beb394f1``

The stage DEFs carry the checksums that their stage logs wrote. The two scripts are the ones
committed with this record, with ``scripts/hold_buffers.py`` as fixed here, run in a tree at
commit ``7d039f0``.

Counts
------

The script finds CRPR on (mode ``same_pin``) and 8.0 ps of hold uncertainty on all 2,066 paths.
Of the 1,599 chains, 1,586 have a path in function mode. The other 13 (54 buffers) follow a
``scan_in`` port, whose hold is false in function mode and timed only in shift mode.

``scripts/hold_buffers.py`` sorts the chains by their sinks. It looked each sink's cell up by the
name in the DEF's nets, which loses the escapes that the component names keep, so it took the
memories whose names have brackets (the six buffer banks and the lane's four memories) for plain
cells. That gave 95 at SRAM pins and 3,116 others, the figures of runs D2 and D3. The script now
takes the escapes off both names, and gives 314 at SRAM pins, 9 at ports, 477 on scan and 2,897
others for the same DEF. The same fix moves release 1.3's counts (S8's DEF) from 40 and 3,720 to
306 and 3,454, and release 1.2's (S7's) from 46 and 4,110 to 268 and 3,888, with ports and scan
unchanged. ``scripts/hold_hops.py`` counts the chains by their sinks itself and fails unless the
four counts equal the script's report. Judged by the endpoint of the binding path instead, 2,620
of the 3,643 buffers on function paths are on hops into a memory.

The tables give the buffers of each chain at its binding path, FF, function mode. Delay is that
of the chain's own hold buffer stages on the path (ps). Needed is what the path asks for at 0 ps
of slack, and any is the most that any of the four corner and mode tables asks for. The last four
columns are the classes above, in buffers.

.. code-block:: text

    group      chains  buffers  delay  delay/buffer  needed   any  none needed  short path  skew, derates  skew, nominal
    others       1061     2897  37035          12.8    1324  1324          531        1944            359             63
    scan          361      423   6030          14.3      28    28          362           0             61              0
    SRAM pins     161      314   4940          16.1     122   122           27         208             58             21
    ports           3        9    104          11.5       5     5            1           4              0              4
    total        1586     3643  48109                  1479  1479          921        2156            478             88

The 2,897 others by the kind of hop:

.. code-block:: text

    group                   chains  buffers  delay  delay/buffer  needed   any  none needed  short path  skew, derates  skew, nominal
    into memory                742     2306  30391          13.2    1180  1180          228        1676            354             48
    from port                   68      301   3388          11.3     142   142           18         268              0             15
    register, same unit        186      206   2248          10.9       0     0          206           0              0              0
    register, across units      62       77    923          12.0       0     0           77           0              0              0
    scan input                   3        7     84          12.0       2     2            2           0              5              0
    total                     1061     2897  37034                  1324  1324          531        1944            359             63

The others by launching and capturing unit, groups of 10 buffers and more:

.. code-block:: text

    group                                                                          chains  buffers  delay  delay/buffer  needed   any  none needed  short path  skew, derates  skew, nominal
    g_lane[0].u_lane.u_ifft > g_lane[0].u_lane.u_ifft (into memory)                   208      843  10723          12.7     503   503            0         838              0              5
    u_combiner > u_buffer (into memory)                                               321      733   9963          13.6     244   244          225         129            337             42
    u_combiner > u_combiner (into memory)                                             131      491   6434          13.1     290   290            1         490              0              0
    port > u_ingest (from port)                                                        50      283   3205          11.3     142   142            0         268              0             15
    g_lane[0].u_lane.u_profile > g_lane[0].u_lane.u_profile (into memory)              64      206   2760          13.4     130   130            0         206              0              0
    u_combiner > u_combiner (register, same unit)                                     128      128   1368          10.7       0     0          128           0              0              0
    u_reader > g_lane[0].u_lane (register, across units)                               45       60    740          12.3       0     0           60           0              0              0
    g_lane[0].u_lane.u_ifft > g_lane[0].u_lane.u_ifft (register, same unit)            42       53    594          11.2       0     0           53           0              0              0
    u_excision > u_excision (into memory)                                              17       31    467          15.1      12    12            2          13             15              1
    g_lane[0].u_lane.u_profile > g_lane[0].u_lane.u_profile (register, same unit)      10       16    188          11.7       0     0           16           0              0              0
    port > u_reg_port (from port)                                                      16       16    158           9.9       0     0           16           0              0              0
    u_reg_file > u_sequencer (register, across units)                                  11       11    121          11.0       0     0           11           0              0              0

The 314 buffers at SRAM pins stand in 161 chains, and FF needs 122 of them. The 477 on scan are
423 on function paths into scan inputs, where FF needs 28 and 362 are on hops that need none,
and the 54 behind the ``scan_in`` ports, where shift mode at FF needs 27. No binding path ends on
a clock gate's enable or starts at a memory.

Clock ends
----------

The launch and the capture clock never come from the same leaf, except on 22 scan hops, which
need no buffer. The table gives medians at FF, in ps. The shared cells are the cells that both
clock paths pass, with the root buffer counted as one (cells:chains). The skew is also given
without the derates (late capture less early launch and CRPR credit), and as the nominal skew of
the late arrivals at both ends without derates.

.. list-table:: Clock ends by hop and class, medians at FF (ps)
   :header-rows: 1

   * - Hop, class
     - Chains
     - Shared cells
     - Launch
     - Capture
     - CRPR credit
     - Skew
     - Without derates
     - Nominal skew
     - Hold + uncertainty
     - Data
   * - Into a memory, short path
     - 551
     - 1:45 2:2 3:178 4:177 5:149
     - 126.6
     - 150.5
     - 11.4
     - 12.1
     - 6.6
     - 2.2
     - 58.0
     - 47.5
   * - Into a memory, skew, derates
     - 172
     - 1:103 3:67 4:2
     - 129.1
     - 148.8
     - 3.6
     - 15.3
     - 4.5
     - -1.4
     - 58.0
     - 64.6
   * - Into a memory, none needed
     - 157
     - 1:10 3:136 4:11
     - 133.8
     - 143.3
     - 9.2
     - 0.6
     - -6.4
     - -11.5
     - 58.0
     - 66.1
   * - From a port, short path
     - 47
     - none
     - 125.4
     - 151.2
     - 0
     - 25.9
     - 12.1
     - 12.1
     - 14.2
     - 10.8
   * - Scan input, none needed
     - 334
     - 1 to 6
     - 124.5
     - 145.0
     - 9.3
     - 11.5
     - 4.6
     - 0.2
     - 14.5
     - 33.3
   * - Register to register, same unit, none needed
     - 186
     - 1 to 5
     - 126.6
     - 150.0
     - 10.3
     - 13.3
     - 7.1
     - 3.3
     - 14.1
     - 37.9
   * - Register to register, across units, none needed
     - 62
     - 1:62
     - 124.9
     - 144.5
     - 3.6
     - 17.7
     - 6.7
     - 1.9
     - 14.5
     - 44.7

Every memory view holds its inputs for a flat 50.0 ps (at all 903 binding paths into a memory), so
with the uncertainty a hop into a memory needs 58 ps. The data path is a register and one gate. The
memory clock comes 12 to 17 ps (median skew) after the launching register. For the short paths into
memories the nominal skew is 2.2 ps, the early and late arrivals without derates add about 4 ps, and
the derates on the two long branches below the shared cells add about 5.5 ps (medians, which do not
add up exactly).

Lines from the report of chain ``hold5493`` (``build/hold-1lane/func_FF.paths``) show a delay line
of the lane. Its write clock comes through ``sram_clock_2_buffer`` 34 ps after the register that
feeds it:

.. code-block:: text

   20.10  119.58 ^ clkbuf_leaf_84__012048_/Y (BUFx8_ASAP7_75t_L)
    0.91  120.49 ^ g_lane[0].u_lane.u_ifft.u_stage32.g_memory.held_im[22]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   ...
   29.03  150.40 ^ sram_clock_2_buffer/Y (BUFx12_ASAP7_75t_L)
    4.56  154.95 ^ g_lane[0].u_lane.u_ifft.u_stage32.g_memory.g_32.u_line.u_macro/wclk (fakeregfile_32x46)
    8.00  162.95   clock uncertainty
   -7.98  154.98   clock reconvergence pessimism
   50.00  204.98   library hold time
          50.36   slack (MET)

That chain has seven buffers (86.4 ps), and the path needs three.

The ingest ports take their minimum input delay of 0 against the mean clock arrival (specification,
section Port budgets). The inputs start at 125.4 ps, while the ``u_ingest.pin_*`` registers are
clocked at about 151 ps. In the report of ``hold6100`` the register ``u_ingest.pin_data[5]`` hangs
on ``clkbuf_leaf_48_core_clk`` below six buffers, where the register that the input delay is
counted from sits below five and a clock gate. The 10.8 ps from the pin to the register cannot
cover 14.2 ps of hold and uncertainty and 26 ps of skew, of which 12 ps are nominal.

Causes
------

.. list-table:: All 3,643 buffers on function paths by class, and what FF asks for at 0, 5 and 10 ps
   :header-rows: 1

   * - Class
     - Chains
     - Buffers
     - 0 ps
     - 5 ps
     - 10 ps
   * - None needed
     - 758
     - 921
     - 0
     - 148
     - 437
   * - Short path
     - 598
     - 2,156
     - 1,228
     - 1,454
     - 1,643
   * - Skew, derates
     - 202
     - 478
     - 205
     - 252
     - 318
   * - Skew, nominal
     - 28
     - 88
     - 46
     - 54
     - 58
   * - Total
     - 1,586
     - 3,643
     - 1,479
     - 1,908
     - 2,456

The short paths are the hops into memories and from the ingest ports. No register-to-register
hop needs a buffer at FF, so no shift structure or pair of pipeline registers is short here.
SS in function mode, and FF and SS in shift mode, never need more buffers on a chain than FF in
function mode, apart from the 13 chains behind ``scan_in``. A quarter of the buffers on function
paths (921) need none at all. The stage DEFs show where they came from:

.. list-table:: Buffers by class and the stage that added them
   :header-rows: 1

   * - Class
     - Clock tree
     - Global routing
     - Hold ECO
     - Final hold ECO
   * - None needed
     - 518
     - 290
     - 102
     - 11
   * - Short path
     - 1,798
     - 330
     - 23
     - 5
   * - Skew, derates
     - 390
     - 72
     - 13
     - 3
   * - Skew, nominal
     - 71
     - 14
     - 2
     - 1
   * - Behind ``scan_in`` only
     - 39
     - 15
     - 0
     - 0
   * - Total
     - 2,816
     - 721
     - 140
     - 20

The clock tree and global routing stages repair hold to a 10 ps margin on estimated parasitics.
At the final extraction the unbuffered hops of the none-needed class still meet hold by a median
8.5 ps (scan), 11.6 ps (registers in one unit) and 14.4 ps (across units). The hold ECO's log
reports no end below its 5 ps margin and still adds 140 buffers to ends that meet hold narrowly.
The same script on the clock tree stage's DEF, with placement estimates at FF, gives 2,777 buffers
on function paths there, of which its hops need 2,595 at 10 ps
(``build/hold-1lane/hold_hops_cts.txt``).

.. list-table:: Buffers that the hops need at FF, with one cause taken away
   :header-rows: 1

   * - Case
     - All
     - Into a memory
     - From a port
     - Scan input
     - Registers
   * - As built
     - 3,643
     - 2,620
     - 310
     - 430
     - 283
   * - Needed at 0 ps
     - 1,479
     - 1,302
     - 147
     - 30
     - 0
   * - Needed at 5 ps
     - 1,908
     - 1,618
     - 190
     - 96
     - 4
   * - Skew 0 at every hop
     - 642
     - 596
     - 46
     - 0
     - 0
   * - Memory hold 25 ps
     - 353
     - 176
     - 147
     - 30
     - 0
   * - Memory hold 0 ps
     - 177
     - 0
     - 147
     - 30
     - 0
   * - No derates
     - 915
     - 823
     - 92
     - 0
     - 0
   * - CRPR off
     - 2,385
     - 1,930
     - 147
     - 249
     - 59

CRPR is on, and without it FF would need 2,385 buffers, so it is no fix left to take. The two
clock paths of most hops part one to five cells below the root, and the derates on the long
branches below that point are what the skew-derates class stands for.

Conclusion
----------

The hops into memories dominate. They carry 2,620 of the 3,643 buffers on function paths and 1,302
of the 1,479 that FF needs, because the memory views ask for 50 ps of hold behind a register and
one gate, and the memory clocks come 12 to 17 ps (median skew with the derates) after their write
registers. A quarter of the buffers are needed by no hop at the final extraction. At the early
stages' 10 ps margin the final extraction would keep 437 of these 921, and the rest were added on
the stages' own estimates or as padding of ends that already meet. The ingest ports add 310,
because their capture registers are clocked 26 ps after the mean arrival that the port budget
counts from. A smaller clock uncertainty is the specification's and is not counted as a fix.

For a later release, fixes at the cause would be:

* Timing views of the real memories. With a hold of 25 ps in place of 50 ps the memories would
  need 176 buffers in place of 1,302, and none at 0 ps.
* Memory clocks that arrive no later than those of their write registers, with the memory clock
  buffers fed higher in the tree. At zero skew the memories need 596, so about 700 fewer. The setup of the write
  paths and of the read paths out of the memories must be timed again, which this run did not do.
* Ingest pin registers on a branch balanced to the mean arrival, which saves about 100 of 147.
* Hold repair to the ECO's 5 ps on the routed and extracted database only, or a smaller margin at
  the clock tree and global routing stages, and no padding of ends that meet. At 5 ps the layout
  needs 1,908 buffers, against 3,643 built.

Same-leaf clustering of shift structures would save nothing that FF needs, since no
register-to-register hop needs a buffer.

Bad inputs
----------

Each case below fails with a non-zero exit. It was run through ``scripts/expect_failure.sh`` with
the expected line, and once more alone for its exit status.

.. code-block:: text

    HOLD_DEF=$H/bad/detail_place.def HOLD_SPEF=placement HOLD_CORNER=FF HOLD_OUT=$H/bad/no_buffers.tsv \
      scripts/expect_failure.sh 'has no cell named hold<N>' scripts/layout_check.sh $H/bad/no_buffers.log \
      taskset -c 0-3 $(check_layout) scripts/hold_hops.tcl
    HOLD_DEF=$H/final.def HOLD_SPEF=$H/bad/missing.spef HOLD_CORNER=FF HOLD_OUT=$H/bad/missing_spef.tsv \
      scripts/expect_failure.sh 'cannot read build/hold-1lane/bad/missing.spef' scripts/layout_check.sh \
      $H/bad/missing_spef.log taskset -c 0-3 $(check_layout) scripts/hold_hops.tcl
    head -n 1000 $H/func_FF.tsv > $H/bad/truncated.tsv; cp $H/func_FF.chains $H/bad/truncated.chains
    scripts/expect_failure.sh 'paths read, the header gives' python3 scripts/hold_hops.py $H/bad/truncated.tsv
    sed 's/^others       2897/others       2898/' $H/hold_buffers.txt > $H/bad/hold_buffers_other.txt
    scripts/expect_failure.sh "not the chains'" python3 scripts/hold_hops.py $H/func_FF.tsv \
      --buffers-report $H/bad/hold_buffers_other.txt

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - The placed DEF, a copy of ``build/1lane/detail_place.def`` (SHA-256 ``dbcc20bb...``) with no
       hold buffers, on placement estimates
     - ``build/hold-1lane/bad/detail_place.def has no cell named hold<N>``, exit status 1
   * - A SPEF that does not exist
     - ``cannot read build/hold-1lane/bad/missing.spef``, before the design is read
   * - The FF table cut to 1,000 lines
     - ``982 paths read, the header gives 2066``
   * - A buffer count that differs from the chains' (others 2,898)
     - ``not the chains' SRAM pins 314, ports 9, scan 477, others 2897``

Not run and weak points
-----------------------

* The buffers were taken off by subtraction. A netlist without them was not timed, so the load on
  the launch pin, the slews and the last wire of each path are those of the buffered layout.
* The need of a path is its deficit over the mean delay of its chain's stages, rounded up. Chains
  that share a path (145) share their group's need by size.
* One binding path stands for each chain, with the worst path to each endpoint. Clock arrivals were
  read at rising edges, which does not fit the lockup latches of the scan chains.
* A port start is taken at the arrival that the constraints give it, the mean arrival reckoned in
  a session of one corner. The flow's sessions with both corners take it at SS.
* The figures rest on the flow's extraction, not on the sign-off's. TT was not loaded.
* Without derates the early and late arrivals at one clock pin still differ (129.5 and 137.4 ps at
  the launch pin of chain ``hold4417`` in the FF table). Where that split comes from was not traced,
  and it counts here with the skew of the skew-nominal and short-path classes.
* The cases with a memory hold of 25 and 0 ps, with a zero skew, without derates and without CRPR
  are arithmetic on the same paths. None of them was built or timed as a layout, and a zero skew
  cannot hold on every hop at once.
* Setup was not looked at, and neither was the cost in setup of any fix above.
* The run on the clock tree stage's DEF uses placement estimates at FF in function mode alone. The
  repair at that stage saw SS and FF in both modes, so it does not reproduce the repair's own view.
* ``scripts/hold_buffers.py`` undercounts the buffers at SRAM pins as described above. It was not
  changed.

.. ----------------------------------------------------------------------------
.. pd-15-hold.rst   Hold buffers of release 1.0 by cause, and their recovery
.. ----------------------------------------------------------------------------

=========================================================
pd-15 hold: the hold buffers of rel-1.0 by cause
=========================================================

1 Runs
======

The hold checks that the hold buffers of rel-1.0 serve were written down
term by term with ``make hold-terms`` (``flow/hold_terms.tcl``) on the
release database and its stage databases, at the fast corner in func and in
shift, on the parasitics that the ECO extracts as the sign-off does
(``7_eco.spef``, within 0.1 ps of the sign-off's, record pd-13 hold). Each
hold buffer is followed through further hold buffers to the end it serves;
the ends are grouped by the step that added most of their buffers, the
clock pair and the end pin (D, SI, a macro or an output); every end is
timed with the derates, without them and on the placement estimate; and
20 ends of each large group, evenly spread by name, are listed.

The fixes were then judged on nine layouts, pd-15a to pd-15i (section 6),
each built by ``make layout`` from an empty build folder at four threads.
Four of them were timed by the sign-off command's slack, clocks,
electrical, power and placement checks (``--only``; runs so_15a, so_15c,
so_15e and so_15i), and read with the own clock check, ``make hold-count``
and ``make cell-classes``. pd-15i is the layout kept; its flow is the one
committed with this record.

2 Hold checks of rel-1.0 by cause
=================================

Every hold check is: launch clock arrival (early, derated 0.95) plus the
register's clock-to-output delay plus the data path plus the hold buffers,
against the capture clock arrival (late, derated 1.05) less the
common-path pessimism credit (crpr, the derates' difference on the clock
path that both registers share), plus the register's hold time, plus the
constraints' 10 ps hold uncertainty. The table gives the groups with more
than 100 ends, timed in func (shift for the tester inputs) at the fast
corner, with the means of their terms (ps). "Unbuffered" is the slack less
the hold buffers' delay, what the sign-off would read without them;
"derates" is the slack without the derates less the slack with them.

.. list-table::
   :header-rows: 1

   * - Step, pair, pin
     - Ends
     - Buffers
     - Launch + c-q
     - Capture
     - crpr
     - Hold
     - Data
     - Derates
     - Unbuffered: median, ends under 0
   * - fast func hold step, clk_core to clk_core, SI
     - 3,591
     - 4,399
     - 201.4 + 31.3
     - 237.0
     - -23.5
     - 6.0
     - 0.2
     - 8.7
     - +5.7, 777
   * - fast func hold step, clk_core to clk_core, D
     - 396
     - 614
     - 203.3 + 34.3
     - 241.1
     - -11.6
     - 6.3
     - 18.1
     - 18.5
     - +10.6, 55
   * - fast func hold step, clk_div2 to clk_div2, SI
     - 1,735
     - 1,763
     - 206.9 + 31.8
     - 242.8
     - -26.0
     - 6.0
     - 0.2
     - 7.1
     - +6.7, 90
   * - fast func hold step, clk_core to clk_div2, D
     - 128
     - 391
     - 204.8 + 32.8
     - 243.7
     - -5.2
     - 6.5
     - 10.8
     - 24.3
     - -6.8, 93
   * - fast func hold step, clk_div4 to clk_div2, D
     - 115
     - 343
     - 183.6 + 40.4
     - 238.7
     - -5.2
     - 6.4
     - 19.2
     - 23.5
     - -13.7, 81
   * - fast shift hold step, tester inputs, D (timed in shift)
     - 525
     - 2,608
     - 205.4 + 0
     - 233.7
     - 0
     - 6.0
     - 14.3
     - 26.3
     - -26.7, 518
   * - routing step, clk_core to clk_core, SI
     - 690
     - 959
     - 202.9 + 32.7
     - 235.6
     - -22.0
     - 6.0
     - 0.3
     - 10.1
     - +9.1, 79
   * - routing step, clk_core to clk_core, D
     - 347
     - 881
     - 200.4 + 35.7
     - 244.1
     - -9.6
     - 6.5
     - 26.6
     - 21.0
     - +10.9, 76
   * - routing step, clk_div2 to clk_div2, SI
     - 351
     - 370
     - 207.6 + 33.9
     - 243.3
     - -27.1
     - 6.1
     - 0.3
     - 6.7
     - +9.8, 8

The terms that make each class need buffers:

- Scan inputs (SI) within one clock, 5,326 ends and 6,162 buffers at the
  fast func step, 1,041 ends and 1,329 buffers at the routing step: the
  hold margin. The path is the previous flop's QN straight into SI (data
  0.2 ps); the clock-to-output (31 ps) covers the capture clock's lateness
  (35.6 ps, of which the crpr gives back 23.5 and the derates cost 8.7),
  the uncertainty (10) and the hold time (6) with +5.7 ps to spare as a
  median. So 78 % of the clk_core ends and 95 % of the clk_div2 ends meet
  hold without any buffer at sign-off, and were buffered only to reach the
  10 ps margin of the hold steps and the routing step. The ends that do
  miss are hops between flops on different leaves of the tree, where the
  crpr is 14.5 ps instead of 25 to 30.
- Data inputs (D) within one clock: the same margin for most (median
  +10.6 and +10.9 ps without buffers), and skew between leaves for the
  rest.
- Data between clocks (clk_core to clk_div2, clk_div4 to clk_div2 and to
  clk_core): the trees part at their muxes, so the crpr is only 5.2 ps and
  the derates cost 23 to 24 ps over the whole insertion; clk_div4 also
  arrives 20 ps before clk_core and clk_div2. These ends really miss
  (median -7 to -14 ps without buffers); the derates are the constraints'
  and stay.
- Tester inputs in shift (``mac_`` data and the ``reg_`` inputs into their first
  registers): a tester input counts from the early arrival of the register
  nearest the mean scan_clk arrival, and the capture register's late
  arrival is 28 ps after it, with no common clock path and so no crpr:
  26 ps of that is the derates. 518 of the 525 ends miss without buffers,
  by 27 ps as a median. The buffers are needed; what was not needed is
  their number, five BUFx2 of 14 ps each for 68 ps where 27 to 50 ps was
  missing, because the shift step aimed 30 ps past zero.
  The table gives the ports and first registers that the fast shift step
  buffered, by bus, with the buffers it added and the ends they serve
  (shift, fast corner, worst path into each end on the final layout). The
  mac_data bits feed the ingress registers ``in_data``, which sit on the
  latest leaves of clk_core, 228 to 251 ps against the reference's 205 ps;
  the reg\_ inputs go to their port registers on clk_div4.

  .. list-table::
     :header-rows: 1

     * - Port, register
       - rel-1.0 buffers, ends
       - pd-15i buffers, ends
     * - mac_data, ``u_ingress.in_data[*]``
       - 2,211, 469
       - 651, 512
     * - mac_empty, ``u_ingress.in_empty[*]``
       - 28, 6
       - 7, 6
     * - mac_eop, mac_err, mac_valid, their flag registers
       - 5, 2
       - 4, 4
     * - reg_wdata, ``u_regs.port_wdata_q[*]``
       - 90, 30
       - 27, 27
     * - reg_addr, ``u_regs.port_addr_q[*]``
       - 48, 16
       - 16, 16
     * - reg_req, reg_we, ``u_regs.port_req_q``, ``port_we_q``
       - 6, 2
       - 1, 1
     * - scan_in, first flops of two chains
       - 8, 2
       - 0, 0

- The routing step timed both corners in one session, where a divided
  clock takes the slow corner's latency up to its divider at the fast
  corner too, on the global-route estimate, with the 10 ps margin. Its
  2,792 buffers went to the same kinds of ends as above, and the ends it
  served read +9 to +11 ps as a median without them at sign-off.

The tester inputs into clk_div4 (48 ends, 186 buffers) read 66 to 72 ps
without their buffers on rel-1.0, where the worst path into each at
sign-off differs from the one the shift step saw; on pd-15c the same ends
miss by 4 ps without buffers (reg_wdata[3]: 27.5 ps with one HB3xp67 of
31.9 ps), so they are among the tester inputs above.

Samples
-------

Twenty ends of each class that the issue names, evenly spread by name, from
``make hold-terms`` on rel-1.0 (ps; hierarchy prefixes u_datapath. and
u_tables. left out). Columns: launch clock arrival, clock-to-output, capture
clock arrival, crpr, hold time, data path without hold buffers, hold
buffers' delay and count, slack, derates' share, slack without the
buffers, slack on the placement estimate. The uncertainty is 10 ps in
every row.

**func, clk_core to clk_core, scan inputs (fast hold step)**

From ``group hold_func_fast clk_core>clk_core SI: 3591 ends``::

      launch  c-q   capture  crpr   hold    data  buffers  n   slack derates unbuf.  estim.  end
      195.3   29.9   237.0  -21.1    6.9     0.3    26.3   2    18.9   10.0    -7.4    17.6  u_clocks.core_count_q[0]$_DFFE_PP_/SI
      197.7   48.3   236.9  -14.5    6.0     0.3    22.8   1    30.7   15.7     7.8    26.7  u_fcs.s1_partial[79]$_DFF_P_/SI
      205.2   29.9   235.3  -23.2    6.0     0.1    14.7   1    21.7    8.1     7.1    22.0  u_ingress.beat_d2[334]$_DFF_P_/SI
      193.3   31.5   236.5  -14.5    6.5     0.4    48.6   3    35.2   15.9   -13.4    33.3  u_ingress.beat_d3[99]$_DFF_P_/SI
      199.7   33.0   236.5  -14.5    5.5     0.3    27.8   2    23.2   15.2    -4.6    21.4  u_parser.p4_window[187]$_DFF_P_/SI
      199.7   29.2   235.0  -29.5    6.6     0.1    14.0   1    20.9    4.6     6.9    21.1  u_shifter.a_coarse[509]$_DFF_P_/SI
      201.0   31.3   235.9  -24.8    6.2     0.3    15.3   1    20.6    7.2     5.3    21.9  u_shifter.dec_data[129]$_DFF_P_/SI
      201.7   30.7   236.4  -28.9    6.9     0.2    14.6   1    22.7    4.9     8.1    23.0  u_shifter.dec_data[89]$_DFF_P_/SI
      201.1   33.0   237.4  -24.7    5.9     0.4    16.1   1    22.0    7.5     5.9    22.8  u_shifter.g_entry[16].entry_value[23]$_DFF_P_/SI
      200.4   30.1   235.9  -25.0    5.5     0.1    14.8   1    19.0    7.0     4.1    18.8  u_shifter.g_entry[24].entry_value[11]$_DFF_P_/SI
      201.7   33.6   236.2  -21.0    5.8     0.4    16.3   1    21.1   10.0     4.8    20.8  u_shifter.g_entry[32].entry_value[16]$_DFF_P_/SI
      201.6   30.3   237.3  -30.4    5.7     0.1    14.9   1    24.4    4.7     9.5    24.2  u_shifter.g_entry[3].entry_value[24]$_DFF_P_/SI
      201.2   28.9   236.4  -29.7    5.7     0.1    14.3   1    22.1    4.7     7.8    22.0  u_shifter.g_entry[48].entry_value[34]$_DFF_P_/SI
      200.1   30.3   236.0  -30.3    5.7     0.1    14.8   1    24.0    4.7     9.2    24.0  u_shifter.g_entry[56].entry_value[10]$_DFF_P_/SI
      201.4   32.9   240.7  -24.7    5.9     0.2    16.0   1    18.6    7.6     2.6    19.4  u_shifter.g_entry[7].entry_value[26]$_DFF_P_/SI
      198.3   33.0   237.3  -29.1    6.9     0.4    16.3   1    22.9    5.1     6.6    23.8  u_shifter.window_last[168]$_DFF_P_/SI
      202.2   30.4   235.5  -28.9    6.8     0.1    14.4   1    23.9    4.9     9.4    22.4  u_shifter.window_last[406]$_DFF_P_/SI
      197.8   32.3   234.2  -29.6    6.5     0.3    15.7   1    25.1    4.9     9.3    24.6  u_shifter.window_next[229]$_DFF_P_/SI
      205.1   34.1   256.1  -21.1    6.3     0.2    27.8   2    15.8   11.7   -12.0    25.9  u_core_regs.addr_q[6]$_DFFE_PP_/SI
      202.0   29.1   236.0  -27.6    4.6     0.2    15.1   1    23.5    5.2     8.4    22.8  u_counters.g_saved[3].word_q[36]$_DFF_P_/SI
    mean   201.4   31.3   237.0  -23.5    6.0     0.2    19.1 1.2    22.5    8.7     3.4    22.5
    unbuffered slack: least -34.2, tenth -6.7, median 5.7; 777 of 3591 ends under 0
    estimate less extraction: median 0.2, 95 % 3.7, most 17.8

**func, clk_core to clk_core, data inputs (fast hold step)**

From ``group hold_func_fast clk_core>clk_core D: 396 ends``::

      launch  c-q   capture  crpr   hold    data  buffers  n   slack derates unbuf.  estim.  end
      193.3   33.8   235.7  -14.5    5.7    24.7    19.6   1    34.4   15.8    14.8    29.7  u_csum.c1_extra[12]$_DFF_P_/D
      195.4   30.6   237.6  -14.5    5.6    24.3    13.2   1    24.9   15.4    11.6    22.1  u_csum.c1_pair[173]$_DFF_P_/D
      196.3   30.4   236.4  -14.5    5.9    23.5    13.6   1    26.0   15.4    12.4    22.1  u_csum.c1_pair[259]$_DFF_P_/D
      200.9   37.3   235.6  -14.5    6.2    16.5    15.7   1    33.1   15.7    17.4    31.8  u_csum.h1_pair[22]$_DFF_P_/D
      211.8   35.2   236.5   -7.1    5.8    12.3    13.6   1    27.8   18.3    14.2    28.5  u_csum.h3_sum[2]$_DFF_P_/D
      197.7   39.6   236.9  -14.5    5.6    20.9    18.8   1    39.0   16.1    20.2    37.0  u_ingress.beat_d1[219]$_DFF_P_/D
      196.9   38.1   246.1   -7.1    6.4    11.5    58.1   4    49.3   23.3    -8.8    57.2  u_ingress.beat_d2[198]$_DFF_P_/D
      198.1   45.6   240.8   -7.1    6.7    32.7    21.2   1    47.1   22.7    26.0    37.7  u_ingress.beat_d2[352]$_DFF_P_/D
      197.0   37.8   245.7   -7.1    6.5    15.2    49.3   3    44.2   23.0    -5.1    54.5  u_ingress.beat_d2[486]$_DFF_P_/D
      210.9   34.3   235.8   -7.1    5.9     7.1    12.5   1    20.2   20.7     7.7    19.4  u_ingress.beat_d3[154]$_DFF_P_/D
      204.1   32.6   246.6   -7.1    6.5    17.1    56.6   4    54.3   23.7    -2.3    53.9  u_ingress.beat_d3[403]$_DFF_P_/D
      214.5   31.9   235.9   -7.1    5.8     6.1    12.1   1    19.9   20.7     7.8    19.5  u_ingress.beat_d4[180]$_DFF_P_/D
      197.1   38.2   249.6   -7.1    6.4    34.5    38.5   2    49.3   23.7    10.8    61.8  u_parser.p2_vni[21]$_DFF_P_/D
      204.5   31.9   242.3  -21.0    6.9     6.1    12.1   1    16.4   10.4     4.3    17.3  u_parser.p4_seq[3]$_DFF_P_/D
      198.0   33.1   242.5  -14.5    6.7     8.0    45.9   3    40.2   16.8    -5.7    39.5  u_shifter.a_plain[37]$_DFF_P_/D
      197.8   35.1   241.2  -14.5    6.2    16.5    32.4   2    38.9   16.6     6.4    35.7  u_shifter.dec_data[504]$_DFF_P_/D
      202.1   30.8   258.2   -7.1    6.3    22.2    56.5   3    44.2   24.3   -12.3    47.9  u_shifter.line_empty[8][5]$_DFF_P_/D
      202.3   32.8   244.3  -14.5    6.8    14.8    33.4   2    36.7   16.8     3.3    34.5  u_shifter.window_last[144]$_DFF_P_/D
      199.0   34.2   243.1  -14.5    6.9    14.7    32.8   2    35.3   16.6     2.5    31.2  u_shifter.window_last[229]$_DFF_P_/D
      200.9   32.1   240.2  -14.5    6.8    11.2    31.2   2    32.9   16.2     1.7    28.6  u_shifter.window_last[356]$_DFF_P_/D
    mean   203.3   34.3   241.1  -11.6    6.3    18.1    25.5 1.6    35.4   18.5     9.9    32.9
    unbuffered slack: least -17.7, tenth -4.1, median 10.6; 55 of 396 ends under 0
    estimate less extraction: median -2.6, 95 % 8.4, most 15.0

**func, clk_div2 to clk_div2, scan inputs (fast hold step)**

From ``group hold_func_fast clk_div2>clk_div2 SI: 1735 ends``::

      launch  c-q   capture  crpr   hold    data  buffers  n   slack derates unbuf.  estim.  end
      210.6   31.6   246.1  -30.5    6.8     0.2    15.4   1    25.4    4.7    10.0    24.5  u_action.frame_bypass_q[18]$_DFF_P_/SI
      210.2   29.7   244.6  -31.2    6.3     0.1    14.3   1    24.8    4.4    10.5    23.5  u_commit.g_queue[12].word_q[12]$_DFF_P_/SI
      209.8   33.0   243.9  -23.1    5.5     0.3    15.8   1    22.5    9.1     6.7    22.7  u_commit.g_queue[19].word_q[18]$_DFF_P_/SI
      208.5   34.8   243.0  -23.1    5.7     0.3    16.9   1    24.8    9.2     7.9    24.9  u_commit.g_queue[27].word_q[17]$_DFF_P_/SI
      210.3   29.1   245.6  -31.2    6.5     0.1    14.0   1    22.7    4.4     8.7    22.7  u_commit.g_queue[7].word_q[6]$_DFF_P_/SI
      203.6   32.2   236.4  -18.8    6.9     0.3    15.5   1    17.0   11.4     1.6    17.3  u_div2_regs.div2_rdata[48]$_DFFE_PP_/SI
      201.8   33.6   240.1  -29.6    6.9     0.3    17.0   1    25.3    4.7     8.3    24.6  u_div2_regs.table_wdata[114]$_DFFE_PP_/SI
      209.2   31.3   244.8  -26.2    5.4     0.2    15.5   1    22.3    6.8     6.7    22.0  u_learn.g_record[10].word_q[61]$_DFF_P_/SI
      204.5   29.2   240.4  -30.1    6.6     0.1    14.5   1    21.3    4.5     6.8    21.1  u_learn.g_record[12].word_q[41]$_DFF_P_/SI
      203.9   30.1   239.0  -31.0    6.0     0.1    14.8   1    24.9    4.1    10.1    24.1  u_learn.g_record[14].word_q[68]$_DFF_P_/SI
      208.8   28.2   244.7  -31.3    5.0     0.1    14.2   1    23.1    4.3     8.8    22.7  u_learn.g_record[1].word_q[59]$_DFF_P_/SI
      202.3   30.0   236.7  -30.0    5.4     0.2    14.9   1    25.1    4.4    10.3    24.0  u_learn.g_record[3].word_q[36]$_DFF_P_/SI
      202.0   33.7   237.5  -25.1    5.6     0.4    16.4   1    24.5    6.9     8.1    23.0  u_learn.g_record[5].word_q[32]$_DFF_P_/SI
      209.2   29.8   244.4  -26.2    5.2     0.1    14.8   1    20.7    6.7     5.9    21.4  u_learn.g_record[7].word_q[35]$_DFF_P_/SI
      206.5   29.0   238.2  -18.8    5.0     0.1    14.1   1    15.2   11.4     1.2    13.5  u_learn.g_record[9].word_q[1]$_DFF_P_/SI
      204.4   33.9   241.4  -18.8    7.0     0.2    21.5   1    20.4   12.0    -1.2    22.1  u_lookup.ev_insert_drop$_DFF_P_/SI
      211.2   32.6   246.2  -23.2    5.5     0.2    15.4   1    20.9    9.1     5.5    20.9  u_lookup.g_pit[1].payload_q[57]$_DFF_P_/SI
      203.5   31.7   240.8  -25.2    6.5     0.2    15.4   1    18.6    6.9     3.3    19.7  u_lookup.g_pit[3].payload_q[99]$_DFF_P_/SI
      203.3   32.9   238.1  -25.9    6.4     0.2    16.4   1    24.2    6.5     7.8    22.8  u_lookup.g_pit[6].payload_q[187]$_DFF_P_/SI
      207.7   31.8   239.5  -26.0    6.7     0.2    15.2   1    24.7    6.7     9.5    24.7  u_lookup.pit_latest_q[0][3]$_DFFE_PP_/SI
    mean   206.9   31.8   242.8  -26.0    6.0     0.2    16.0 1.0    22.1    7.1     6.1    22.0
    unbuffered slack: least -15.4, tenth 2.0, median 6.7; 90 of 1735 ends under 0
    estimate less extraction: median 0.0, 95 % 2.0, most 7.1

**shift, tester inputs (fast shift hold step)**

From ``group hold_shift_fast port>scan_clk D: 525 ends``::

      launch  c-q   capture  crpr   hold    data  buffers  n   slack derates unbuf.  estim.  end
      205.2    0.0   229.5    0.0    5.8    14.2    63.4   5    37.5   25.8   -26.0    45.1  u_ingress.in_data[0]$_DFF_P_/D
      205.2    0.0   251.4    0.0    6.8    15.7    91.8   7    44.6   28.4   -47.1    49.3  u_ingress.in_data[125]$_DFF_P_/D
      205.2    0.0   229.3    0.0    5.8    13.5    62.2   4    35.8   25.7   -26.5    44.8  u_ingress.in_data[149]$_DFF_P_/D
      205.2    0.0   228.1    0.0    5.2    13.8    62.7   4    38.3   25.7   -24.4    46.4  u_ingress.in_data[172]$_DFF_P_/D
      205.2    0.0   227.9    0.0    5.3    12.5    61.1   4    35.6   25.5   -25.5    43.9  u_ingress.in_data[196]$_DFF_P_/D
      205.2    0.0   228.5    0.0    5.6    13.9    62.5   4    37.4   25.7   -25.1    45.7  u_ingress.in_data[219]$_DFF_P_/D
      205.2    0.0   228.1    0.0    5.6    13.1    62.8   4    37.4   25.7   -25.4    46.0  u_ingress.in_data[244]$_DFF_P_/D
      205.5    0.0   250.2    0.0    6.7    13.5    80.5   7    32.6   27.7   -47.9    48.3  u_ingress.in_data[26]$_DFF_P_/D
      205.3    0.0   251.6    0.0    6.8    14.8    79.0   5    30.7   27.7   -48.3    46.7  u_ingress.in_data[294]$_DFF_P_/D
      205.4    0.0   251.4    0.0    6.9    13.7    92.5   8    43.3   28.4   -49.2    48.8  u_ingress.in_data[317]$_DFF_P_/D
      205.4    0.0   230.3    0.0    5.8    13.5    67.5   4    40.2   26.0   -27.2    49.4  u_ingress.in_data[343]$_DFF_P_/D
      205.2    0.0   230.0    0.0    5.8    16.7    59.3   5    35.4   25.8   -23.9    44.4  u_ingress.in_data[367]$_DFF_P_/D
      205.2    0.0   230.4    0.0    5.6    13.8    66.5   4    39.6   26.0   -26.9    48.0  u_ingress.in_data[393]$_DFF_P_/D
      205.3    0.0   230.6    0.0    5.8    13.1    66.6   4    38.7   26.0   -28.0    47.7  u_ingress.in_data[418]$_DFF_P_/D
      205.4    0.0   229.7    0.0    5.7    14.6    63.0   4    37.6   25.8   -25.5    45.9  u_ingress.in_data[443]$_DFF_P_/D
      205.2    0.0   229.9    0.0    5.5    13.4    62.5   5    35.6   25.7   -26.9    44.9  u_ingress.in_data[476]$_DFF_P_/D
      205.3    0.0   229.7    0.0    5.5    13.2    62.4   5    35.7   25.7   -26.7    45.3  u_ingress.in_data[509]$_DFF_P_/D
      205.2    0.0   250.7    0.0    6.7    12.5    80.1   7    30.3   27.6   -49.8    46.9  u_ingress.in_data[74]$_DFF_P_/D
      205.3    0.0   229.4    0.0    5.6    15.1    63.3   4    38.7   25.9   -24.7    46.6  u_ingress.in_data[9]$_DFF_P_/D
      207.3    0.0   214.1    0.0    5.4    15.1    51.5   4    44.4   24.6    -7.1    46.7  u_regs.port_wdata_q[0]$_DFF_P_/D
    mean   205.4    0.0   233.7    0.0    6.0    14.3    67.9 5.0    38.0   26.3   -29.9    47.0
    unbuffered slack: least -51.4, tenth -49.0, median -26.7; 518 of 525 ends under 0
    estimate less extraction: median 8.5, 95 % 16.5, most 17.5

**routing step, clk_core to clk_core, scan inputs**

From ``group route clk_core>clk_core SI: 690 ends``::

      launch  c-q   capture  crpr   hold    data  buffers  n   slack derates unbuf.  estim.  end
      201.5   32.6   231.8  -21.1    5.7     0.3    15.2   1    23.2    9.6     8.0    29.8  u_clocks.u_sync_raw.stage1[0]$_DFF_P_/SI
      204.7   32.5   247.6   -7.1    6.6     0.5    77.4   5    58.0   24.0   -19.4    59.7  u_ingress.beat_d1[179]$_DFF_P_/SI
      204.0   35.3   241.2   -7.1    6.9     0.7    68.8   5    57.7   23.3   -11.1    58.8  u_ingress.beat_d2[272]$_DFF_P_/SI
      205.9   30.2   244.2   -7.1    6.6     0.4    75.4   5    58.1   23.6   -17.3    59.8  u_ingress.beat_d4[217]$_DFF_P_/SI
      204.8   32.0   227.4  -14.5    5.8     0.3    15.7   1    24.0   14.4     8.3    30.3  u_ingress.beat_d4[376]$_DFF_P_/SI
      204.6   30.8   227.4  -14.5    5.5     0.3    15.0   1    22.2   14.3     7.2    30.8  u_ingress.beat_d4[440]$_DFF_P_/SI
      205.0   31.3   228.0  -14.5    5.9     0.3    15.3   1    22.6   14.4     7.2    28.5  u_ingress.beat_d4[59]$_DFF_P_/SI
      205.5   33.1   229.4  -14.5    6.5     0.1    16.0   1    23.3   14.6     7.3    29.3  u_parser.p1_next17$_DFF_P_/SI
      204.4   30.1   226.2  -14.5    5.9     0.2    14.5   1    21.7   14.1     7.2    26.6  u_parser.p4_window[179]$_DFF_P_/SI
      213.6   35.1   250.6  -26.3    6.8     0.2    16.6   1    24.3    7.2     7.7    28.1  u_parser.rec_cs_mask[26]$_DFF_P_/SI
      206.4   29.3   239.1  -28.9    5.5     0.1    13.9   1    23.9    5.2    10.0    24.9  u_shifter.a_plain[21]$_DFF_P_/SI
      196.8   34.8   235.7  -29.7    6.2     0.4    16.9   1    26.7    4.9     9.8    27.5  u_shifter.dec_data[306]$_DFF_P_/SI
      200.0   30.1   236.7  -30.3    5.5     0.2    14.9   1    23.3    4.7     8.4    24.4  u_shifter.g_entry[13].entry_value[29]$_DFF_P_/SI
      200.2   32.1   236.7  -29.1    5.8     0.2    15.7   1    24.8    5.2     9.1    26.7  u_shifter.g_entry[24].entry_value[7]$_DFF_P_/SI
      202.6   31.8   241.2  -30.7    5.9     0.3    15.8   1    24.0    5.0     8.2    26.5  u_shifter.g_entry[34].entry_value[30]$_DFF_P_/SI
      201.1   31.7   236.5  -29.1    5.9     0.1    15.5   1    25.2    5.2     9.7    26.2  u_shifter.g_entry[42].entry_value[5]$_DFF_P_/SI
      201.5   30.3   237.3  -30.4    5.7     0.1    14.9   1    24.2    4.7     9.3    25.0  u_shifter.g_entry[55].entry_value[0]$_DFF_P_/SI
      201.1   31.4   235.6  -30.3    5.6     0.2    15.4   1    27.2    4.8    11.8    26.4  u_shifter.g_entry[8].entry_value[22]$_DFF_P_/SI
      201.9   33.0   237.4  -29.0    6.8     0.2    16.0   1    25.9    5.1     9.9    26.0  u_shifter.window_last[14]$_DFF_P_/SI
      202.2   31.1   236.3  -21.6    6.1     0.1    13.9   1    16.5    9.4     2.6    30.3  u_core_regs.cnt_wdata[26]$_DFFE_PP_/SI
    mean   202.9   32.7   235.6  -22.0    6.0     0.3    21.9 1.4    28.2   10.1     6.2    30.7
    unbuffered slack: least -28.5, tenth -10.1, median 9.1; 79 of 690 ends under 0
    estimate less extraction: median 1.4, 95 % 8.0, most 17.3

**routing step, clk_core to clk_core, data inputs**

From ``group route clk_core>clk_core D: 347 ends``::

      launch  c-q   capture  crpr   hold    data  buffers  n   slack derates unbuf.  estim.  end
      193.3   33.5   247.7   -7.1    6.7    49.4    44.6   3    63.6   24.3    18.9    75.4  u_csum.c1_extra[13]$_DFF_P_/D
      197.6   41.3   247.7   -7.1    6.9    33.0    43.1   3    57.5   24.0    14.4    52.7  u_csum.c1_pair[203]$_DFF_P_/D
      198.0   30.7   249.4   -7.1    6.7    38.8    46.0   3    54.6   24.0     8.5    53.3  u_csum.c1_pair[267]$_DFF_P_/D
      202.9   41.7   244.2   -7.1    6.4     9.6    56.8   4    57.5   23.6     0.7    60.9  u_csum.c2_extra[1]$_DFF_P_/D
      195.8   35.4   246.6   -7.1    6.4    41.4    18.3   1    34.9   22.6    16.6    44.0  u_csum.late_mask[0]$_DFF_P_/D
      198.1   40.1   247.6   -7.1    6.6    29.1    64.0   4    74.2   24.8    10.2    70.6  u_ingress.beat_d1[179]$_DFF_P_/D
      198.6   33.2   248.0   -7.1    6.5    14.5    60.6   4    49.6   23.5   -11.1    59.0  u_ingress.beat_d1[366]$_DFF_P_/D
      199.0   41.2   247.9   -7.1    6.5    29.4    42.7   2    55.0   23.8    12.3    58.4  u_ingress.beat_d1[489]$_DFF_P_/D
      196.7   31.4   245.5   -7.1    6.5    15.4    62.5   4    51.1   23.4   -11.4    59.7  u_ingress.beat_d2[278]$_DFF_P_/D
      198.4   38.8   245.9   -7.1    6.6    15.3    55.5   4    52.6   23.5    -2.9    61.2  u_ingress.beat_d2[502]$_DFF_P_/D
      204.2   33.6   246.7   -7.1    6.9     8.6    68.8   5    58.8   23.9   -10.0    60.2  u_ingress.beat_d3[276]$_DFF_P_/D
      203.6   32.3   247.6   -7.1    6.5     6.5    72.7   5    58.1   24.0   -14.6    60.0  u_ingress.beat_d4[243]$_DFF_P_/D
      203.6   31.1   228.2  -14.5    6.4     6.1    12.1   1    22.9   14.4    10.7    29.8  u_ingress.beat_d4[384]$_DFF_P_/D
      204.2   34.7   228.9  -14.5    6.1     7.1    12.7   1    28.1   14.8    15.4    34.2  u_ingress.beat_d4[450]$_DFF_P_/D
      196.2   34.9   249.0   -7.1    6.5    26.3    44.4   3    43.4   23.3    -1.0    56.5  u_parser.lkq_a_vni[22]$_DFFE_PP_/D
      197.4   40.2   250.1   -7.1    6.6    38.0    36.8   2    52.8   23.9    16.0    58.8  u_parser.p2_vni[0]$_DFF_P_/D
      199.1   37.6   246.9   -7.1    6.6    41.4    29.6   2    51.3   23.5    21.7    59.0  u_parser.p4_cs_start[4]$_DFF_P_/D
      197.1   34.6   246.7   -7.1    5.9    79.3    24.8   2    80.2   25.0    55.4    78.2  u_parser.p4_window[38]$_DFF_P_/D
      215.1   33.3   250.2  -14.5    6.6    10.2    12.4   1    18.8   16.4     6.4    33.6  u_parser.rec_cs_mask[8]$_DFF_P_/D
      202.0   32.0   235.9  -14.5    6.1    29.6    13.4   1    39.4   16.1    26.0    45.1  u_shifter.dec_data[136]$_DFF_P_/D
    mean   200.4   35.7   244.1   -9.6    6.5    26.6    37.8 2.6    49.6   21.0    11.8    53.4
    unbuffered slack: least -21.2, tenth -7.9, median 10.9; 76 of 347 ends under 0
    estimate less extraction: median 3.9, 95 % 13.7, most 16.0



3 Fixes at the causes
=====================

Hold buffers of the kit
-----------------------

The dont-use pattern ``*xp*`` also bars the kit's hold buffers HB1xp67 to
HB4xp67. ``python3 flow/hold_cells.py FF R`` reads their RVT tables at the
fast corner (20 ps input slew, 1.5 fF load)::

    cell                      area um2  delay ps  ps/um2
    BUFx2_ASAP7_75t_R           0.0729      17.7     243
    HB1xp67_ASAP7_75t_R         0.0583      21.0     361
    HB2xp67_ASAP7_75t_R         0.0729      29.9     410
    HB3xp67_ASAP7_75t_R         0.0875      39.0     446
    HB4xp67_ASAP7_75t_R         0.1021      49.0     480

HB4xp67 gives 2.8 times the delay of BUFx2 for 1.4 times its area, so one
cell replaces three where an end misses by 30 to 50 ps, as the tester
inputs and the paths between clocks do. At the slow corner the same cells
give 31.6 and 40.0 to 100.5 ps, so a hold cell costs more setup there; the
hold repair keeps the setup slack it finds. The hold steps and the ECO's
repair now allow the four RVT hold buffers (``hold_cells`` in the
settings; RVT is the kit's highest threshold, so leakage does not rise).
The ECO's own buffer before an end's pin stays BUFx2, the smallest delay
that clears a near miss. pd-15b, the same flow without them, needed 6,681
hold buffers against 4,880 in pd-15a.

Margins, derived from the spread between each step's view and sign-off's
-------------------------------------------------------------------------

The spread is the slack on the placement estimate less the slack on the
extracted wires, for every end within 50 ps of hold, on the same layout
(``make hold-terms``; positive where the estimate is optimistic):

.. list-table::
   :header-rows: 1

   * - Layout, mode (fast corner)
     - Ends
     - 5 %
     - median
     - 90 %
     - 95 %
     - 99 %
   * - rel-1.0, func
     - 27,065
     - -3.6
     - +0.2
     - +2.4
     - +5.9
     - +12.5
   * - rel-1.0, shift
     - 28,213
     - -4.1
     - +0.2
     - +3.1
     - +7.4
     - +14.1
   * - pd-15c, func
     - 27,674
     - -2.8
     - +0.2
     - +2.5
     - +6.9
     - +14.8
   * - pd-15c, shift
     - 28,669
     - -3.2
     - +0.2
     - +2.6
     - +7.2
     - +15.0
   * - pd-15i (rel-1.1), func
     - 27,779
     - -2.5
     - +0.3
     - +2.6
     - +8.5
     - +18.7
   * - pd-15i (rel-1.1), shift
     - 28,709
     - -2.5
     - +0.3
     - +2.8
     - +9.1
     - +19.0

- Hold steps before routing (``hold_margin``), on the placement estimate:
  5 ps, between the 90th and 95th percentile of the spread, so that about
  one end in fifteen of those that the steps leave near the margin falls
  under zero on extracted wires. Those go to the ECO, which times the
  sign-off's parasitics: on pd-15c it found 18 such ends in shift and 18 in
  func. The former 10 ps covered the 98th percentile and buffered every
  scan hop that meets hold by 0 to 10 ps (section 2).
- Tester inputs in shift (``shift_port_margin``): their spread on rel-1.0
  is +8.5 ps as a median and +16.5 ps at the 95th percentile, larger than
  other ends', since the port budget counts from the register nearest the
  mean arrival, which the estimate moves. 8 ps, the median, leaves the rest
  to the ECO; the former 30 ps was twice the 95th percentile.
- Paths between trees in shift (``shift_tree_margin``): 5 ps over the
  uncertainty, as for other ends. The shift step finds no register that
  captures such a path under it in pd-15a to pd-15c.
- The routing step repaired hold on the global-route estimate with both
  corners loaded, where a divided clock takes the slow corner's latency up
  to its divider at the fast corner. It no longer repairs hold; its setup
  repair still mends the few ends that its own moves break (137 buffers in
  pd-15a).
- The ECO (``eco_hold_margin``) times the sign-off's own extraction: its
  final figure and the sign-off's agreed within 0.04 ps in rel-1.0 (8.04
  against 8.0) and within 0.01 ps in pd-15c (2.41 against 2.40). 1 ps is
  left for the change that its own rerouting makes after it measured.

The sign-off's hold slack therefore falls from 8.0 ps towards the ECO's
margin: +1.9 ps in so_15a and +2.4 ps in so_15c, in both modes at the fast
corner.

Scan hops
---------

A clock-aware reorder of the scan chains, so that consecutive flops share a
leaf, was considered for the scan hops and not made: the hops that meet
hold without buffers are 78 % and 95 % of the scan ends (section 2), so
the margin, not the order, made their buffers, and with the margin derived
above they take none.

4 Repair and tie cells
======================

``make cell-classes`` counts repair cells by the names that the repair
steps give them and tie cells by what their nets drive.

.. list-table::
   :header-rows: 1

   * - Kind
     - rel-1.0
     - pd-15i
   * - setup repair, buffers (rebuffer)
     - 2,061
     - 2,029
   * - setup repair, inverters (rebuffer)
     - 2,911
     - 2,871
   * - setup repair, rebuilt logic (remap)
     - 757
     - 1,134
   * - slew and capacitance repair, buffers (load_slew)
     - 435
     - 440
   * - port buffers moved off their port by repair, and one wire buffer
     - 80
     - 23
   * - fanout repair
     - 0
     - 0
   * - tie cells at macro pins
     - 845, one pin each
     - 54, shared
   * - tie cells at cell pins
     - 31
     - 31

Neither Liberty nor the constraints limit fanout, so no cell repairs it.
The slew and capacitance buffers sit on nets that break a limit, and stay.
The setup repair's cells stay. Their cause is measured: the repair works on
the placement estimate and the global routes, which read the worst setup
path 24 to 52 ps worse than the sign-off does (pd-15a: +43.1 ps after
placement, +15.0 ps on the global routes, +66.8 ps at sign-off). A repair
aimed lower by that spread was not tried in this release: any change of
placement repair moves the clock tree (the slowest clk_core tap read 300
to 314 ps over pd-15a, c, e and h), and the clk_core insertion of pd-15i is
5.5 ps under its limit. In pd-15i the rebuilt logic grew by 377 cells and
the buffers and inverters fell by 72 against rel-1.0.

The tie cells at macro pins drive the write masks and the unused data
bits of the register files (wmask_in of every fakeregfile, and wdata_in
bits of fakeregfile_64x64): 845 pins, one tie cell each, which repair at
placement makes for every constant pin. The routing step now gives the
constant pins of one value on one macro a tie cell for each group of 16
neighbouring pins (1.5 um of the pin edge), placed beside the group, with
its net kept whole, and removes the single ones: 54 tie cells in pd-15i,
and no router violation. The 31 tie cells on cell pins (30 scan flop D
pins held constant, and one tie whose net drives 16 buffers) stay with
repair, which places each beside its pin. The grouping runs after the tree, since in
pd-15c and pd-15e, where it ran at placement, the slowest clk_core tap came
out 10 to 14 ps later and the insertion read 347 to 348 ps.

5 The hand-off read-back
========================

The read-back's one miss in rel-1.0 was mac_sop's setup arc at the slow
corner: model 60.0 ps, flat timing 52.9 ps. The path's AO33x2
``_084691_`` has A2 and B1 on one net, ``_034870_``. Timed on the release
database with the slow hand-off SPEF and the model's constraints, in the
layout tool's session that writes the model, its falling arc B1 to Y reads
92.26 ps; with the tool's setting that times the inputs of a gate on one
net one by one, as OpenSTA does, it reads 81.98 ps, OpenSTA's 82.0 ps::

    default    78.47   35.42  844.79 v _077784_/Y (NOR2x1_ASAP7_75t_R)
               23.85   92.26  937.05 v _084691_/Y (AO33x2_ASAP7_75t_R)
    one by one 78.47   35.42  844.79 v _077784_/Y (NOR2x1_ASAP7_75t_R)
               22.12   81.98  926.77 v _084691_/Y (AO33x2_ASAP7_75t_R)

The load, parasitics, input slew and corner are the same in both; by
default the tool adds 9.8 ps (10.3 ps derated) for two inputs that switch
together, which flat timing and the sign-off do not. The setting stands
with the tool's own files (``tools/``, whose README gives it), and every
session whose figures are held against the sign-off's takes it: the ECO
and its setup guard, the hand-off views, and the layout checks and counts.
The read-back of pd-15c passed with every arc of both corners within 2.1
ps of flat timing, and that of pd-15i within 1.8 ps (mac_sop setup at the
slow corner: model 7.9 ps, flat 8.0 ps).

6 Results
=========

Each layout was built by ``make layout`` from an empty build folder at four
threads; figures of the sign-off command come from its ``--only`` run on
that layout (slack, clocks, electrical, power, placement), the others from
``make cell-classes``, ``make hold-count`` and the own clock check.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Hold buffers
     - Placed cells
     - Setup, hold (ps)
     - Power (mW)
     - clk_core insertion (ps)
   * - rel-1.0
     - release 1.0
     - 13,559
     - 82,687
     - +33.7, +8.0
     - 140.80
     - 330.9
   * - pd-15a
     - derived margins, kit hold buffers, no hold repair at routing
     - 4,880
     - 73,945
     - +66.8, +1.9
     - 140.53
     - 340.0
   * - pd-15b
     - pd-15a without the kit hold buffers
     - 6,681
     - 75,735
     - not timed
     - not timed
     - not measured
   * - pd-15c
     - pd-15a, inputs on one net timed one by one in every session, tie
       cells shared at placement
     - 5,305
     - 74,089
     - +61.2, +2.4
     - 141.03
     - 347.4
   * - pd-15d
     - pd-15c with power recovery on the global routes
     - stopped after the layout: the recovery changed 3 cells and its call
       added 219 hold buffers on both corners
     -
     -
     -
     -
   * - pd-15e
     - pd-15a with tie cells shared at placement
     - 5,501
     - 73,901
     - +95.5, +0.5
     - 140.53
     - 348.3
   * - pd-15f
     - pd-15c with BUFx4 SLVT tap delays
     - stopped in the ECO (a buffer before a pin of a register held for
       setup, which the ECO now skips)
     -
     -
     -
     -
   * - pd-15g
     - pd-15c with BUFx4 RVT tap delays
     - not counted
     - not counted
     - not timed
     - not timed
     - 397.1 (fails)
   * - pd-15h
     - inputs on one net timed one by one in every session, tie cells
       shared after the tree
     - 5,998
     - 74,737
     - not timed
     - not timed
     - 353.1 (fails)
   * - pd-15i
     - pd-15a, tie cells shared after the tree, inputs on one net timed one
       by one in the sessions held against the sign-off
     - 4,794
     - 73,071
     - +96.4, +1.2
     - 140.54
     - 344.5

pd-15i is the layout kept. Its power is 140.54 mW against 140.80 in
rel-1.0, of which the macros give 120.56 in both; its total leakage is
2.745 mW against 2.747, and that of the standard cells 0.167 against 0.169
mW (the sign-off's instance table). Its hold buffers by step: placement 33,
tree 79, fast func step 3,750, fast shift step 861, slow func step 22,
routing 13, ECO 39. The sign-off's slack excerpt (so_15i)::

    PASS  placement    4 of 4 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       13 of 13 items passed
    figures: cell_area_um2=12534 power_mw=140.54 setup_slack_ns=0.096448 hold_slack_ns=0.00119

Its own checks: clk_core 344.5 ps, clk_div2 373.1 ps, clk_div4 329.9 ps,
worst skew 55.7 ps, scan 16 of 16 chains, four-state outputs, floorplan,
and the hand-off read-back within 1.8 ps on every arc of both corners
(mac_sop setup at the slow corner: model 7.9 ps, flat 8.0 ps).

``make hold-terms`` on rel-1.1, whose layout is pd-15i, finds 4,374 ends
served by hold buffers in func (8,390 in rel-1.0). The fast func step's
scan ends of clk_core fell from 3,591 to 2,038, and 833 of them miss
without their buffer (777 in rel-1.0), so those buffers are the ones the
skew between leaves needs; the rest sit within the 5 ps margin on the
estimate. The clk_div2 scan ends fell from 1,735 to 750, and the tester
inputs in shift take one buffer an end (511 ends, 471 of them missing by
28.5 ps as a median without it).

The clk_core insertion rose from 330.9 to 344.5 ps and stays under its 350
ps limit. The tree is the same code; which tap is slowest and by how much
follows the placement, and every change of placement repair moved it (pd-15c,
e and h). pd-15a and pd-15i share their placement and tree, and pd-15i's
routing, with the tie cells changed, reads 4.5 ps more than pd-15a's.

7 Not done, and open
====================

- The samples of section 2 come from rel-1.0. The same report on rel-1.1
  was read for its groups and spread (sections 3 and 6), not sample by
  sample.
- The setup repair's cells were not reduced (section 4).
- The clk_core insertion margin is 5.5 ps in pd-15i; no change of the tree
  was made for it.
- pd-15b, d, f, g and h were not timed by the sign-off command.

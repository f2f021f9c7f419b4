bhs_dec: hand-off of the eighth build
=====================================

``make handoff-dec THREADS=4`` wrote the partition's hand-off from the eighth build's
final database, the one that passed sign-off (:doc:`dec_build_eighth`), into
``build/handoff/bhs_dec``. The manifest gives commit 6ab21c2 for the GDS and netlist
copies and de590e4 for the rest, since a commit that changed only the README landed
while the run went on. Its steps (``build/handoff/logs/bhs_dec/times.txt``)::

    views_slow 69 s 1812 MB
    parasitics 38 s 707 MB
    views_typical 52 s 1415 MB
    views_fast 58 s 1414 MB
    sdc_func_SS 49 s 1762 MB
    sdc_func_TT 48 s 1773 MB
    sdc_func_FF 42 s 1779 MB
    sdc_shift_SS 38 s 1761 MB
    sdc_shift_TT 40 s 1772 MB
    sdc_shift_FF 42 s 1779 MB
    trunk 5 s 675 MB

Files, as the manifest lists them (sizes in bytes):

.. list-table::
   :header-rows: 1

   * - file
     - bytes
   * - ``bhs_dec.gds``
     - 148722930
   * - ``bhs_dec.lef``
     - 67988
   * - ``bhs_dec.v``
     - 10476632
   * - ``bhs_dec_FF.lib``
     - 267898
   * - ``bhs_dec_FF.spef``
     - 153524467
   * - ``bhs_dec_SS.lib``
     - 268382
   * - ``bhs_dec_SS.spef``
     - 153524467
   * - ``bhs_dec_TT.lib``
     - 268176
   * - ``bhs_dec_TT.spef``
     - 153524467
   * - ``bhs_dec_func_FF.sdc``
     - 187502
   * - ``bhs_dec_func_SS.sdc``
     - 178156
   * - ``bhs_dec_func_TT.sdc``
     - 188326
   * - ``bhs_dec_shift_FF.sdc``
     - 200388
   * - ``bhs_dec_shift_SS.sdc``
     - 191042
   * - ``bhs_dec_shift_TT.sdc``
     - 201212
   * - ``bhs_dec_trunk.txt``
     - 60704

The three SPEF files are copies of one OpenRCX extraction, since the kit has one set of
RC rules. The timing models were written one corner a session from the SDC without its
driving cell.

Trunk-layer report (``bhs_dec_trunk.txt``), first lines and total::

    root   stage  net                                                             loads  um      M2    M3     M4     M5      M6      % M5+M6
    clk    0      clk                                                             1      25.1    0.0   0.0    0.1    13.6    11.3    99.4
    clk    1      net28926                                                        1      55.9    0.1   0.5    0.1    27.1    28.0    98.7
    clk    2      net28925                                                        1      31.0    -     0.5    0.7    17.3    12.5    96.1
    clk    3      net28924                                                        1      35.2    -     0.6    0.2    16.0    18.3    97.7
    clk    4      net28923                                                        1      49.1    0.1   0.6    0.3    28.0    20.1    98.0
    clk    5      net28922                                                        2      15.8    -     0.4    0.1    7.0     8.4     96.9
    clk    6      clknet_0_clk                                                    2      67.0    -     0.2    0.2    3.9     62.7    99.4
    ...
    -----  -----  --------------------------------------------------------------  -----  ------  ----  -----  -----  ------  ------  -------
    total         273 nets                                                               9496.8  85.3  203.7  363.7  4534.2  4309.8  93.1
    

The top's hand-off waits for a routed top.

r06: top level global route fails on the outer partitions' tie-offs
===================================================================

The top of run r04, with the views of the routed partition (run r05), taken into global routing
(``make top-final``). It stopped with ``[ERROR GRT-0116] Global routing finished with congestion``::

    Metal2          106191         90279           85.02%             0 /  8 / 26487
    Metal3          194422        156493           80.49%             6 /  0 / 26860
    Metal4          261791         94941           36.27%             0 /  7 / 4813
    Metal5          330122        115748           35.06%             3 /  0 / 2272
    Total           892526        457461           51.25%             9 / 15 / 60432

A second try with the Metal2 and Metal3 adjustments lowered from 0.65 and 0.5 to 0.5 and 0.35 ended the
same way (11 / 12 overflow), so capacity on those layers is not the cause, and the adjustments went back.

The congestion report names tiles of zero capacity, and their nets show the cause::

    net29   u_part0/far_rsp_data[117]@(15,654)   u_part0_30/L_LO@(8,18)
    net107  u_part0/far_rsp_data[72]@(15,597)    u_part0_108/L_LO@(23,5)
    net168  u_part0/ft_rdq_clear[1]@(1713,753)   u_part0_169/L_LO@(1712,11)
    net398  u_part3/far_rsp_data[97]@(7648,628)  u_part3_399/L_LO@(7655,11)

The outer partitions' unused inputs (``far_rsp_*`` on their outer edge, ``ft_*`` on their inner edge) are
tied off at the top. The tie cells can only be placed in the south corridor, so about 130 ties a side
run down the 14.88 um margin between the die edge and ``u_part0`` (and ``u_part3``), where the partition's
obstruction leaves no capacity. The outer partitions' scan outputs also run along the corridor to
their ports.

Fix for the next run: rows beside the outer edges, a margin wide enough for the tie cells to sit next to
their pins (or ties placed by script beside each pin), and the outer scan outputs brought back through
the inner partitions as the scan chains are stitched. Not run: detailed routing, sign-off of the top.

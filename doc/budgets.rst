Port budgets of the bank partition
==================================

Every port of the bank partition is registered inside it, as the interface
specification states for ``ifu_bank``. A budget is therefore the time that
the path outside the partition takes, counted from the mean clock arrival at
the partition's registers. The partition keeps the rest of the 1.111 ns
period, less the 33 ps setup uncertainty. Because both levels count from the
mean arrival of their own registers, neither clock tree enters the budgets.

Derivation
----------

The top side of each path follows from the pipeline in the Moneywort-IFU
specification (Pipeline, and Reassembly under Top units). These figures at
the slow corner (SS, 0.63 V, 100 C) are used, and all are estimates:

- a flop's clock to output with its output inverter takes about 100 ps,
- a buffer and 30 um of channel take about 30 ps,
- a repeated wire along the spine takes about 0.6 ps/um.

==========================================  ==========================================  ===============  ======
ports                                       other end at the top                        outside path     budget
==========================================  ==========================================  ===============  ======
``rst``, ``req_*``, ``bist_mode``,          a top register at the partition's pins      130 ps           250 ps
``bist_start``, ``tst_scan_en``,
``tst_scan_in``
``slot_read``                               the pointer's issue register, in the        340 ps           450 ps
                                            spine, up to 400 um away
``fill_valid``, ``fill_row``,               the fill unit's forward register in the     300 ps           450 ps
``fill_data``                               middle of the spine, up to 230 um away,
                                            with the broadcast to eight partitions
``slot_rdata``                              the east-end register, behind the           400 ps           600 ps
                                            qualifying AND and the OR chain of four
                                            banks (100 ps) and up to 450 um of spine
``req_free``, ``fill_free``,                the receiving unit's register, up to        300 ps           450 ps
``slot_written``, ``bist_done``,            450 um away
``bist_fail``, ``tst_scan_out``
==========================================  ==========================================  ===============  ======

Each budget leaves the top at least 100 ps over its estimate. The partition then
keeps at least 478 ps (for ``slot_rdata``) for its clock to output and its
port buffer, which need about 200 ps, and over 800 ps from an input pin to
its first register.

The minimum delay is 0 at every port, so the partition's hold repair also
covers a top register that sits right at the pin.

Scan shift
----------

In shift mode the chains run at the 10 ns test clock, through the top's own
flops or straight from one chain of the partition to the next. Every port
gets 2 ns outside, a fifth of the period, which covers any route across the
top.

Drivers and loads
-----------------

Every input, the clock included, is driven by a ``BUFx2_ASAP7_75t_R``, the
top's usual repeater. Every output drives 3 fF: one gate input of about
0.6 fF and 10 um of channel at 0.17 fF/um, rounded up.

Where the figures stand
-----------------------

The constraints of each mode (``func``, ``bist`` and ``shift``) give these
budgets, and the sign-off configuration of the partition holds them to the
same values. The routed partition met them in the sign-off run of
``make signoff`` of release 1.2 (``build/signoff/ifu_bank``), with the same
worst ends in ``func`` and ``bist``, as the table gives. In release 1.3 the
partition's hold ECO on its routed wires raised the worst hold to +14.8 ps
at FF, and its setup reads +273.6 ps at SS (release 1.3 run):

==============================  ===================================  ================================
path                            slack                                worst end
==============================  ===================================  ================================
output, setup at SS             +296.4 ps                             ``slot_rdata[91]``
between registers, setup at SS  +285.7 ps                            data RAM read to the slot
                                                                     register file's write data
input, hold at FF               +5.5 ps                              ``fill_data[34]`` into the fill
                                                                     queue
output, hold at FF              +53.0 ps                             ``tst_scan_out[3]``
==============================  ===================================  ================================

The port registers sit within 14.5 ps of their mean
clock arrival at SS, against a limit of 55.6 ps (release 1.2 run). The top side of each budget
is checked flat, with the partitions' netlists and parasitics under the
top's (``scripts/top_flat_timing.tcl``, run by ``make signoff``). In the
release 1.6 run (build ``c30``) the worst setup slack between registers is
+41.5 ps at SS and the worst hold slack +16.8 ps at FF, and at the ports
+50.0 ps and +7.2 ps (+4.3 ps in ``shift``). Flat, the budgets count from
the mean clock arrival over the top's and the partitions' registers
together, while the top's own sign-off counts it over the top's registers
alone. The top's clock is therefore balanced so that both means lie within
10 ps. In the release 1.6 run they lie 8.2 ps apart at SS, the top's
later. The top's repair after the clock tree aims 30 ps
above the setup limit. Hold delay for the ports goes behind their buffers
where 170 ps of setup stays after it, then on each short path's own branch
where as much stays, and only then at the capture register's data pin,
which the long enables share. Where a port's path is the register's only
path into its data pin, as for ``fill_valid`` into the fill port registers,
the delay can go nowhere else (design review, row J2).

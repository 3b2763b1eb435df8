Moneywort-IFU
=============

Moneywort-IFU is the fetch block splitter and instruction-cache bank scheduler
of a server core, built in ASAP7 for a 0.9 GHz core clock. It cuts each fetch
block into 32-byte chunk reads for eight cache banks and returns the chunks to
decode, in order, as 64-byte windows. The top level, ``ifu_top``, holds the
splitter, reassembly, fill receive and control, and places the bank partition
``ifu_bank`` eight times.

Start with the specification for the units and the pipeline, and with the
interface specification for everything seen at the ports and registers. The
floorplan and clocking pages derive the sizes and budgets, and the integration
notes tell you what the core and L2 must do at the ports. The verification page
gives the runs that check the design and their results. The figures that each
release's ``make signoff`` run changes are on the release figures page, which
is generated from that run's records, and the release notes give each
release's commit, changes and sign-off runs.

.. toctree::
   :maxdepth: 2

   spec
   interface
   floorplan
   clocking
   budgets
   integration
   verification
   figures
   releases
   design_review

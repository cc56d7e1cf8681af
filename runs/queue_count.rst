Queue count at synthesis
========================

The partition was synthesized at full size from commit a341665 with
``NUM_QUEUES`` set to 20, 24, 28, 30 and 32 in a copy of the RTL (the default of
every module that has the parameter), with ``make synth-voq_port`` and then
``signoff run signoff/voq_port.toml --only size``. Each count is one
synthesis; nothing else changed between them.

================ ============= ================== =========== ==========
``NUM_QUEUES``   logic cells   all mapped cells   flip-flops  SLVT
================ ============= ================== =========== ==========
20               15,239        16,756             3,109       1.8%
24               18,424        20,324             3,541       1.4%
28               20,196        22,195             4,005       5.0%
30               22,360        24,600             4,249       4.2%
32               25,436        28,172             4,501       1.1%
================ ============= ================== =========== ==========

Logic cells are the size check's figure (buffers and ties aside). The
size check's own lines at 32 queues were::

    PASS  size         2 of 2 items passed, 17 s
            pass cells: 25436 cells (at most 66000), buffers and ties aside; 44000 planned

The requirements estimate 22,000 cells a partition. At 32 queues the
partition came out 16% over, and 30 queues (22,360) is the nearest, so the
default became 30. The step from 28 to 32 queues is larger than from 24 to 28,
because ABC maps the 32-way selections differently; the counts were not
averaged over seeds. The locked limit plans 44,000 cells, twice the
requirements' estimate; that is listed in the pending list, and the choice
follows the requirements.

Mutation and coverage runs
==========================

First run
---------

The first mutation run took the bench of ``2ebc650`` (five runs) on the RTL of ``ee46beb``, with ``signoff run --only mutants,coverage``. Coverage passed, with 98.1% of lines (1,162 of 1,185) and 96.4% of branches (456 of 473); the saturation arms of the window scaling and of the cross-rate subtraction are among the few not reached. The control-logic draw passed, and the draw over all modules did not:

=================  ======================  =====
draw               caught                  bar
=================  ======================  =====
all modules        21 of 30 (2 replaced)   26
control logic      15 of 20 (1 replaced)   14
=================  ======================  =====

The survivors point at stimulus that the bench never gives:

- Interferer 1 is never enabled, so its subtraction, blanking, window and replica-access logic is unexercised (``elr_interferer.sv``, ``elr_cross_rate.sv`` stage 1).
- Every pulse spacing is 256 samples, equal to the window, so a window that opens late by spacing is never seen (``elr_stacker_slice.sv`` next window position).
- The kernels and windows are smooth pulses, so some carry-save bits of a lane's multiplier never toggle (``elr_corr_lane.sv``).
- The record FIFO never holds five records at once (``elr_record_fifo.sv`` entry 4).
- No stack runs past 16 groups (``group_count[4]``).
- Notch coefficients are never written while a channel runs (the section slot compare).
- The window scaling never saturates negative.

Two survivors are not observable by legal stimulus as far as we can tell: reloading the APB write-data holding register every cycle (the master must hold ``PWDATA`` while the transfer waits) and a kernel SRAM read enable during writes (the capture register loads only after reads).

The run took 17 minutes on six cores. The miss stands in signoff/pending until the bench catches enough survivors.

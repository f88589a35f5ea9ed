Search partition timing
=======================

Detailed placement of ``nrm_search`` (commit ``3cd043b``, ideal clocks, SS with 5% OCV and 28 ps
of uncertainty) missed by 175 ps::

    setup at SS: WNS -175.0 ps, TNS -61774.1 ps
    hold at FF: WNS 15.0 ps, TNS 0.0 ps

Cause. The worst path was the lookup step, from a bank B macro's clock pin (240 ps to
``rd_out``) through the 128-bit row select, a 32-bit compare that synthesis had mapped as a
ripple of ``MAJx2`` cells, and four levels of address muxing shared by all six macros, into
``addr_in``. The loader's head pointer was the start of most other failing paths, because one
flop selected about 90 descriptor fields for the walker, the scanners and the request registers.

Fix (commit ``3540e16``). Each source of the row's last run end has its own compare, built as the
carry of ``run_end + ~offset`` in a kept prefix tree, and the result picks one of two addresses
formed ahead of time in a mux of one gate in front of each macro. The head descriptor became a
register loaded with its next value. The walker's loop, the copy's last-group decision and the
first pass's sums were cut in the same way.

.. list-table::
   :header-rows: 1

   * - Build
     - Setup WNS at SS
     - Setup TNS
     - Hold WNS at FF
   * - Before, commit ``3cd043b``
     - -175.0 ps
     - -61,774 ps
     - 15.0 ps
   * - After, commit ``3540e16``
     - -3.4 ps
     - -4.0 ps
     - 15.0 ps
   * - After, with setup repair in detailed placement
     - -1.8 ps
     - -1.8 ps
     - 14.8 ps

The lookup still takes ten cycles. Run-to-run variation of the synthesis mapping moved single
paths by about 20 ps.

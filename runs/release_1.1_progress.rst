Release 1.1, whole runs and own checks
======================================

Both levels were rebuilt with the spare cells, the revision fields, the scan-enable
tree in name order and the buffered ``scan_in`` ports, and signed off in full, the slice
first. The layouts are those that commit 62d6468 builds: the flow's inputs last changed
in commit c24b9d7, and ``make repeat-check`` on 62d6468 built both levels twice more and
wrote the same final DEF and netlist as the signed-off build. ``make signoff`` from a
clean checkout and the release runs have not run yet.

Slice
-----

A first whole run stopped at the ``structure`` check, because the constant-output list
of the configuration still named ``apb_prdata[12]`` to ``[15]``, which the revision now
drives::

  fail listed: 4 [[allow]] names that match no finding: constant_output apb_prdata[12], ...

A second, on the fixed list, found one port without a buffer::

  fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[37]

The RTL leaves ``scan_in`` unread, so placement gives those ports no buffer, and in
release 1.0 hold repair had happened to put a hold buffer behind every one of them. The
stitching stage now gives each ``scan_in`` port of the slice a held buffer beside its
pin, and the slice and the top were built again. The third run::

  signoff run signoff/exchange_slice.toml --record --out build/signoff_full/exchange_slice
  SIGNOFF PASS exchange_slice: 27 passed; not applicable: frozen, macros, antenna,
  rebuilt, levels, faults, record

It took 35 minutes and wrote 16 figures to ``runs/signoff.csv``.

==========================  ======================  ======================
Figure                      Release 1.0             This build
==========================  ======================  ======================
setup slack, SS             +24.0 ps (``func``)     +8.4 ps (``func``)
hold slack, FF              +7.0 ps (``shift``)     +5.0 ps (``shift``)
IR drop                     0.57% VDD, 0.46% VSS    0.47% VDD, 0.50% VSS
power at the workload       23.16 mW                23.45 mW
placed cells                27,089                  27,458 (391 spares)
cell area                   3,488.6 um2             3,558.1 um2
==========================  ======================  ======================

The worst setup path runs from the ``xrst_n`` port to ``u_clocking.exchange_reset_n``
under the port's budget of 80% of the period. In release 1.0 it had +36.6 ps; in this
build the repair at global routing put a hold buffer on it (``hold9194``, 28 ps), and
the capturing register's clock arrives 43 ps before the mean arrival from which the
budget counts. The constraints, margins and repair settings are those of release 1.0,
so this is the margin of this draw of the flow, not one given away by a setting. The
buffer is no longer needed on the routed layout: in the flow's own timing of the final
database the path keeps 25.9 ps of hold at FF, of which the buffer takes 13.7 ps, and
35.3 ps at SS. A scripted change on the routed database that takes out such buffers
would give back about 28 ps on this path, and the slice's worst path would then be
``exchange_en`` at +18.9 ps. It has not been made.

Top
---

The top was built on the new slice's views with the scan-enable tree in name order
(``spine_scan_enable_order.rst``). Its whole run read the slice's passing run on the
same GDS in its ``levels`` check::

  signoff run signoff/exchange_spine.toml --record --out build/signoff_full/exchange_spine
  SIGNOFF PASS exchange_spine: 29 passed; not applicable: frozen, antenna, rebuilt,
  faults, record

It took 66 minutes, most of them in the ``drc`` windows, the drop analysis and the
port audits of the three modes, and wrote 16 figures to ``runs/signoff.csv``.

==========================  ==========================  ==========================
Figure                      Release 1.0                 This build
==========================  ==========================  ==========================
setup slack, SS             +82.7 ps (``capture``)      +55.8 ps (``capture``)
hold slack, FF              +9.2 ps                     +7.0 ps
IR drop                     1.26% VDD, 1.40% VSS        1.28% VDD, 1.41% VSS
power at the workload       211.9 mW                    212.2 mW
placed cells                18,793                      17,927 (238 spares)
==========================  ==========================  ==========================

The worst setup path is again a ``scan_out`` port under its budget in ``capture``, from
slice 3's last chain flip-flop to ``scan_out[40]``. The worst hold path lies inside the
top turn bank. The top holds 1,104 fewer cells of logic than in release 1.0: its
repairs added 441 fewer buffers for slew (``load_slew``), 227 fewer for setup
(``rebuffer``) and 187 fewer for hold, on a layout that the scan-enable tree in name
order and the new slice views made another draw.

Own checks
----------

Each ran on the same layouts with ``make`` in ``build/`` (the checks of ``make signoff``
but for the shift-mode timing report and the IR maps, which read the top's whole run):

==================================  ======  ==========================================================
Check                               Result  Figure
==================================  ======  ==========================================================
``check-floorplan``                 pass    phase shares 26.3 / 24.6 / 24.6 / 24.6%, spares outside the
                                            notch; the ``pclk`` chain of 31 open as listed
``check-targets``                   pass    234,225 logic cells, 3,366 spares (1.42%), hold buffers
                                            3.77%, SLVT 0.35%, spare reach 16.7 um (slice), 20.2 um
                                            (turn regions), 117.2 um (centre channel)
flat timing, six runs               pass    setup +43.0 ps (``capture``, SS), hold +6.0 ps (FF)
``scan-shift-check``                pass    8,039 bit checks
``spine-scan-shift-check``          pass    106,002 bit checks, first phase 6.25 ns after the port
``scan-capture-check``              pass    83,872 captured bits, 0 wrong
``spine-scan-capture-check``        pass    789,952 captured bits, 0 wrong
``shift-ir``                        pass    0.33% (VDD, the top's own cells), against 3%
``revision-check``                  pass    both fields read 1, every bit read by an ``AND2``
``revision-change``                 pass    V1 alone differs at both levels, 2 shapes each
``repeat-check``                    pass    both levels the same, 10 minutes
``views-compare``                   pass    15 of 15 items as in release 1.0
``views-check``                     fail    ``apb_prdata[13]`` to ``[15]`` read up to 42.7 ps above
                                            flat timing at SS; listed in ``signoff/pending``
==================================  ======  ==========================================================

Every failing case passed as well, that is, each check failed on its bad input:
``scan-capture-selftest``, ``spine-scan-capture-selftest``, ``revision-check-selftest``,
``revision-change-selftest`` and ``views-compare-selftest``, and ``repeat-check-selftest``
in the run that first built it. The capture check's first failing-case run stopped
before its patched controller, because ``patch`` refused to write through the linked
build folder; the target now resolves the path, and the run passed.

On the views check: on the worst path of ``apb_prdata[15]``, from slice 3's revision
register through three OR gates of the top, both sides reach the slice's pin at the
same time. In the context of the view, the three gates take 114.6, 66.3 and 84.9 ps,
and in flat timing 130.2, 77.9 and 102.6 ps, where the slice's own buffer drives the
long wire to them at a slew of 56 ps. The slice view's output model gives those pins a
sharper edge on that wire than the buffer does.

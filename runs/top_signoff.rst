=========================
First sign-off of the top
=========================

The top's first whole sign-off run was made on the layout of commit
a5816ff (partition views of commit c9dab40), after the partition's own
runs, with ``signoff run signoff/vxb_top.toml --record``. It ended
``SIGNOFF FAIL``. The table gives each check's verdict.

===========  =========  ====================================================
Check        Verdict    Note
===========  =========  ====================================================
lock         pass
design       pass
bench        pass       twelve runs; latency 12, rate 4.41
coverage     pass
mutants      pass
gatesim      pass       synthesized and final netlists
size         pass
equiv        pass
rtl          pass
structure    pass
crossings    fail       2,206 crossings had no entry
placement    pass
macros       pass
grid         pass
routing      pass
drc          pass
lvs          pass
goals        pass       gather rate and latency within the specification's
levels       fail       the partition's report then read FAIL
corners      error      see below
parasitics   error      see below
slack        error      see below
clocks       error      see below
electrical   error      see below
sdc          error      see below
constrained  error      see below
exceptions   error      see below
power        error      see below
ir           error      see below
===========  =========  ====================================================

Every check that reads the extracted parasitics stopped on the same line::

  [ERROR STA-1670] .../parasitics/SS.spef line 27642, syntax error

The net there is the clock net of a buffer macro's own clock buffer, which
the clock tree stage named after the macro's instance path, brackets
included. The command's extraction wrote it as
``g_buffer\_0\__u_buffer_u_high_ram_u_ram_clock_buffer_net`` and its
reader refused it. The clock tree stage now names these buffers and nets
in plain characters (commit 82276f3), and the top was rebuilt; the next
whole run is to show the timing group, power and drop.

The crossings were then listed in ``signoff/vxb_top.toml`` with the same
schemes as the partition's, and ``--only crossings`` passed all 7 items.
The partition's own whole run has since ended ``SIGNOFF PASS``, which the
levels check needs.

Until the timing group runs, the project's flat timing of both levels'
final netlists stands in for the top's timing (record "Top from placement
to routed GDS": +5.8 ps setup at SS, +8.5 ps hold at FF in func mode).

r20: the hand-off model of cfg_awvalid
======================================

r20 takes release 3.0's final layout of run r19 (DEF 87230aaa) and its
hand-off views, and times the block's path from cfg_awvalid beside the
model's arc at ss and tt, in the same sessions that check-handoff runs. It
changed no view.

Cause
-----

Every cfg input but one compares within 9 ps at ss, and cfg_awvalid reads
65 ps more pessimistic in the parent, on the rising and the falling edge
alike. Its worst path runs from the port buffer through remap10426, a
two-input NAND of awvalid and awready, and a chain of six inverters that
fans out to the twelve aw_address_q flops::

   cfg_awvalid (in)                 0.000    15.437 v
   input_again9075/X  buf_2         0.200    15.637 v
   remap10426/Y       nand2_1       0.103    15.739 ^
   ... six inverters ...            1.589    17.434 v
   _22096_/X          a22o_1        0.427    17.863 v
   aw_address_q[5]/D  sdfxtp_2                         slack 6.135 ns

The NAND's B input sits on the cfg_awready port net itself, behind that
port's driver, rebuffer5053. The net had no inner load after the tree was
built (8_cts.odb), and has had one since the timing repair behind the tree
rebuilt that cone (9_cts.odb). Release 3.0's final layout has no other output port net
with an inner load (``make check-port-nets`` on it lists cfg_awready alone,
and release 2.0's layout passes).

A pin's slew is the worst of its arcs, so the load on cfg_awready slows the
NAND's output and every inverter behind it. The block's own timing, like
the views' constraints, leaves the outputs unloaded. The model writer times
the inputs with the outputs loaded, and setting a load in the constraints
does not move its arcs: the model written after ``set_load 0.02
[all_outputs]`` equals the one written without. ``make handoff-port-load``
sweeps the load on cfg_awready in the block:

===========  ==================  ==================
load (pF)    slack at ss (ns)    slack at tt (ns)
===========  ==================  ==================
0            6.135               7.657
0.020        6.134               7.656
0.100        6.107               7.647
0.200        6.071               7.635
0.500        6.006               7.617
parent       6.070               7.626
===========  ==================  ==================

At ss the parent's figure is the block's at 0.2 pF, the third point of the
model's load axis (0.21 pF). The model is therefore safe for a parent that
loads cfg_awready with less than about 0.2 pF, and 65 ps pessimistic against
the block's own figure at the specification's 0.020 pF.

Fix
---

Release 3.0's layout stays as released, since its digest is the release,
and check-handoff stays failing on it. The check is not changed. New layouts
keep each output port's net as placement made it (lp2/detail_place.tcl puts
dont_touch on the nets of the output ports), and ``make check-port-nets``
fails a final layout where an output port shares its net with an inner
load. Its test moves a NAND input onto the cfg_awready net of a copy and
sees the check fail.

Not checked
-----------

Mode shift was not swept (its figures at ss and tt, 66 and 30 ps, match
func's). That dont_touch on the port nets keeps the repair off them is
shown by release 2.1's own layout, not by a rerun of release 3.0's.

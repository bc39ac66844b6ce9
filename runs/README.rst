.. ===========================================================================
.. README.rst : table of the runs
.. ===========================================================================

======
Runs
======

Every run that decided something has a record in this folder. The table
below lists them with the stage that each reached. Slack is at the slow
corner with 5% derate and 0.3 ns uncertainty, hold at the fast corner, both
before the clock tree where the stage is placement.

=====  ===========================  ===========  ========  ========  ========  ========  =====  ==============
Run    Subject                      Stage        WNS (ns)  TNS (ns)  Hold      Overflow  DRC    Cell area um2
=====  ===========================  ===========  ========  ========  ========  ========  =====  ==============
001    first synthesis, tap count   synthesis    n/a       n/a       n/a       n/a       n/a    n/a
002    feedback LMS step            model        n/a       n/a       n/a       n/a       n/a    n/a
003    input-to-output latency      bench        n/a       n/a       n/a       n/a       n/a    n/a
=====  ===========================  ===========  ========  ========  ========  ========  =====  ==============

=====================
Fellhorn-IMD Run List
=====================

Every run that reached a stage worth recording is listed below, with the
stage it reached and its figures at the slow corner with the grade
applied. A record of each run that decided something follows in its own
file.

=====  ========================  ==============  ===========  ==========  ==========  ==========  ==========  ===========
Run    Stage reached             Commit          WNS (ps)     TNS (ps)    Hold (ps)   Overflow    DRC         Area (um2)
=====  ========================  ==============  ===========  ==========  ==========  ==========  ==========  ===========
01     synthesis                 92ae5f4         +6 (est.)    n/a         n/a         n/a         n/a         17,212
02     detailed placement        ce93c15         -22.1        -163.9      -7 (ideal)  0           n/a         20,091
=====  ========================  ==============  ===========  ==========  ==========  ==========  ==========  ===========

Records:

- Run 01, first synthesis and lane count: ``01_first_synthesis.rst``
- Run 02, first placement: ``02_first_placement.rst``

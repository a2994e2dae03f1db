Earlier ECOs
============

The layouts of the current release are built from the RTL alone, so they
need neither ECO below. The files stay here as they were at the commits
that ran them. A file under ``eco/ecoN/DIR/`` was ``DIR/`` at that commit,
and the patches and lists directly in ``eco/ecoN/`` were there already. The
make file, the flow and CI read none of them. To run an ECO, clone the
repository at its commit and follow the README there (README, section
Building earlier releases).

=====  ========  ======  ====================================================  =====================
ECO    Commit    Tag     Change                                                Run record
=====  ========  ======  ====================================================  =====================
ECO 1  e2f9651   v1.2    dead layers, a stage on release 1.1's routed          ``runs/eco1.rst``
                         engines in both grades
ECO 2  f8e148a   v2.1    the record count in the track end word, in metal      ``runs/eco2.rst``
                         only on release 2.0.1's tops
=====  ========  ======  ====================================================  =====================

The tool files of both ECOs are in ``tools/eco/``.

=======================
DRC coverage of the die
=======================

The sign-off's DRC deck checks the die in 10 um windows, 58 of the 288 in
each draw, and ``--seed`` draws others. Sixteen draws were run on the
signed-off layout of e8e886a (``signoff run signoff/chives_dbf.toml --only
drc --seed N``, each into its own folder), until every window that holds a
standard cell had been checked at least once. Every draw passed, with no
marker in a rule that stock blocks keep clean.

1 Which windows a draw checked
==============================

The reports do not list the windows. Each draw leaves one GDS file for each
window it checked, and ``scripts/drc_windows.py`` reads those files, maps
each window to its tile of the die's 24 x 12 grid (9.82 um square), and
counts the tiles and the standard cells of the filled DEF that the draws
cover together. A window file keeps whole every shape that it touches, so
the script takes a window's extent from the routing layers, x from the
vertical ones and y from the horizontal ones, and it counts a cell only if
the whole cell lies inside one window's extent. Fill, decap and tap cells
count as cells. The script exits 1 while a tile with cells or a cell is left
out, which it did after the first 14 draws (2 tiles and 407 cells).

The draw favours windows with many shapes. Windows at the die's edges and
beside the banks came up in few draws, so the seeds after the first four
were chosen from a screen of seeds 5 to 92: each screened run was stopped
once its window files were written, and a seed was taken when its windows
added the most tiles still unchecked. The chosen seeds then ran to the end.

2 Draws
=======

The draws in the order run, with the tiles each added, are below. The
first is the default draw of the sign-off run of e8e886a, which the release
run repeated.

=======  =======  =========  =============  ==================================
Seed     Windows  New tiles  Tiles checked  Markers in rules stock blocks break
=======  =======  =========  =============  ==================================
default  58       58         58             182,579 in 15 rules
4        58       43         101            182,009 in 16 rules
33       58       37         138            182,129 in 17 rules
25       58       22         160            185,039 in 16 rules
56       58       18         178            182,419 in 16 rules
13       58       10         188            182,200 in 14 rules
29       58       9          197            184,365 in 16 rules
32       58       10         207            178,449 in 13 rules
26       58       8          215            182,558 in 16 rules
53       58       3          218            179,261 in 16 rules
60       58       5          223            180,413 in 16 rules
39       58       2          225            183,390 in 16 rules
54       58       2          227            183,027 in 16 rules
15       58       1          228            180,864 in 14 rules
17       58       2          230            180,058 in 17 rules
11       58       2          232            182,914 in 16 rules
=======  =======  =========  =============  ==================================

The stock-rule markers are counted by the sign-off and not judged. Their
count differs between draws because the windows do.

3 Coverage
==========

The last lines of ``drc_windows.py`` over all sixteen draws read as
follows.

::

   die 235.6 x 117.8 um, 288 windows, 217 with standard cells, 130942 cells
   tiles with cells never drawn: 0 []
   tiles without cells, never drawn: 56
   cells outside every drawn window: 0 of 130942

Every one of the 217 windows that hold standard cells was checked, and
every cell lies inside a checked window. The 71 windows without a cell all
lie over the banks, and 15 of them came up in a draw. The other 56 were never checked:
they hold the grid straps and via arrays above the banks and the banks'
own pins and obstructions, which the deck takes from the LEF. The same
strap widths, spacings and via arrays are checked over the logic and at the
banks' edges, but the straps over the bank interiors are not checked by the
deck in any draw.

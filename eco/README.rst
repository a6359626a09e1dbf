ECO patches
===========

The changes of releases 1.1 (01 to 03) and 1.2 (04 to 06) stand here as
patches for ``patch -p1``, named ``NN-name.patch`` and applied in name
order. Each touches only ``rtl/``,
``tb/``, ``model/`` or ``tests/``; ``make eco-tree`` copies those folders to
``build/eco/tree`` and applies every patch there, and the ECO levels build
from that copy. With no patch the copy equals the sources.

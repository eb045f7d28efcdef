Whole-DEF digests of the one-engine releases
============================================

The metal targets check a rebuilt release against the digest of its base
layers (cells, fill, pins and outline). That digest leaves the wiring out, so
a release whose routing alone had moved would pass it. ``scripts/base_layers.py
--whole`` therefore digests every section of the final DEF, routing included,
and ``eco/final_def_*.txt`` hold the digests of the four one-engine release
databases:

.. list-table::
   :header-rows: 1

   * - file
     - database
     - whole DEF
   * - ``eco/final_def_base.txt``
     - release 1.3, base
     - ``87abe9a0``
   * - ``eco/final_def_hash.txt``
     - release 1.3, flow-hash
     - ``02888580``
   * - ``eco/final_def_metal.txt``
     - release 1.3-M1, base
     - ``1d1345b0``
   * - ``eco/final_def_hash_metal.txt``
     - release 1.3-M1, flow-hash
     - ``75ca2cc4``

The digests were written from the release builds of release 1.3 and 1.3-M1
(built from a clean checkout at eight threads). ``make base-signoff``,
``hash-signoff``, ``metal-signoff`` and ``hash-metal-signoff`` check the
rebuilt final DEF against them before sign-off, and fail on any difference.

Runs
----

Rebuild from a clean checkout of commit 91a6305, whose one-engine stage inputs
equal release 1.3's (``make eco`` and ``make hash-eco`` at eight threads, build
folder empty)::

    PASS whole DEF: build/flow/final/ppe_tile.def matches eco/final_def_base.txt (whole_def 87abe9a0...)
    PASS whole DEF: build/hash/final/ppe_tile.def matches eco/final_def_hash.txt (whole_def 02888580...)

A changed routing setting: a copy of the release 1.3 base build, with one
line added to ``flow/global_route.tcl`` of its checkout that raised the M2
reserve from 0.20 to 0.25, rebuilt from the global route stage::

    differs: committed 'components 381260 f6f2c532...', built 'components 381079 d3ce9b3b...'
    differs: committed 'nets 1569872 175dd7ce...', built 'nets 1569082 96a75bf8...'
    FAIL whole DEF: build/flow/final/ppe_tile.def differs from eco/final_def_base.txt

That change also moved cells in the repair on global routes, so the base-layer
check failed on it too. The release 1.3-M1 base database shows what only the
new digest sees: against release 1.3's digests its base layers pass and its
whole DEF fails, on the nets section alone::

    PASS base layers: .../metal/final/ppe_tile.def matches eco/base_layers_base.txt (base_layers 039cbd52...)
    differs: committed 'nets 1569872 175dd7ce...', built 'nets 1571956 e2db9ec4...'
    FAIL whole DEF: .../metal/final/ppe_tile.def differs from eco/final_def_base.txt

In the same checkout the metal stage (``make FLOW_BUILD=build/metal
METAL_BASE=build/flow metal-eco``, and the flow-hash one) rebuilt release
1.3-M1 exactly::

    PASS whole DEF: build/metal/final/ppe_tile.def matches eco/final_def_metal.txt (whole_def 1d1345b0...)
    PASS whole DEF: build/hash_metal/final/ppe_tile.def matches eco/final_def_hash_metal.txt (whole_def 75ca2cc4...)

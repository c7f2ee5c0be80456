Functional ECO flow
===================

These scripts make a functional ECO on a routed top: ``cones.py`` copies the
cones of the changed endpoints from the patched RTL's netlist into the routed
database, and ``layout.mk`` runs placement of the new cells, route and the
final database, each stage a session of the router with the top's settings.
Nothing in the main build calls them. An ECO supplies its patches, its list of
changed endpoints and a make fragment that runs its synthesis, these stages
and its sign-off configuration with a ``[frozen]`` check.

ECO 1 (release 1.1) ran this flow on the routed 1.0 top. Its patches, endpoint
list, make fragment and sign-off configuration are in the release commit
``7f2d44f`` (tag ``v1.1``), where ``make signoff`` still rebuilds it; the
sources of the main line hold its function directly.

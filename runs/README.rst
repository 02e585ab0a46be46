Runs
====

Every layout run is a row of ``flow_runs.csv``: the stage it reached, worst and total setup slack at SS, hold slack, global-route overflow, router violations and cell area. A final row gives the flow's own timing in its constraints at SS and FF, and a sign-off row that of the whole run. Runs that decided something have a record of their own.

.. csv-table:: Layout runs
   :file: flow_runs.csv
   :header-rows: 1

===============================  ==============================================================
Record                           Decision
===============================  ==============================================================
``flow_slice_first_place.rst``   first full-size slice, outline and first crossbar paths
``slice_place_density.rst``      density limits under the notch close the slice's timing
``spine_first_place.rst``        first top, turn heights from strap vias
``spine_second_place.rst``       taller turns, wider stacked channels
``spine_nested_turns.rst``       turn registers on their own lane's loop
``slice_groute_vias.rst``        via stacks on the track grid clear the slice's overflow
``slice_cts_route.rst``          clock tree, hold repair, routing and GDS of the slice
``slice_signoff_first.rst``      first whole sign-off of the slice, IR drop over its share
``slice_power_grid.rst``         slice grid drawn from the drop map, chains stitched
``slice_signoff_second.rst``     whole sign-off of the rebuilt slice, one item open
``spine_scan_turns.rst``         turn banks stitched, turn overflow from 138 to 14 edges
``spine_clock_tree.rst``         top clock tree split at the controller, hold in every mode
``spine_routed.rst``             turned slices on track, top routed, GDS with slices merged
``slice_signoff_third.rst``      slice rebuilt on the new tracks, whole sign-off
``spine_signoff_first.rst``      first whole sign-off of the top, four checks open
``spine_power_grid.rst``         top grid redrawn from its current budget, sources on crossings
``spine_signoff_second.rst``     top rebuilt, SIGNOFF PASS at the top
``shift_timing.rst``             shift-mode timing of both levels and flat, for hand-off
``spares_trial.rst``             spare clusters and revision pairs, the trial builds that
                                 set their clocks, the registered field and the spacer
``spine_scan_enable_order.rst``  scan-enable tree taken in name order, repeated builds
``release_1.1_progress.rst``     whole runs of both levels on the release 1.1 layouts, own
                                 checks
``release_1.0.rst``              ``make signoff`` from a clean clone, release runs, 1.0
``release_1.1_e11a8de.rst``      ``make signoff`` from a clean clone, release runs, 1.1 as
                                 first built, views check failing
``margin_trials.rst``            trial builds for the margins of release 1.0: three on the
                                 slice, none kept; the slice's ``scan_out`` budget and
                                 routed hold margin, kept; two on the top, not kept
``views_check_trials.rst``       two trial views and two trial builds for the views check,
                                 the read-data gates kept
``release_1.1.rst``              ``make signoff`` from a clean clone, release runs, 1.1
``document_rules_probe.rst``     cycle rules of the documents probed in simulation, one
                                 weakness of a one-edge ``scan_en`` pulse listed, since
                                 excluded by the test protocol
===============================  ==============================================================
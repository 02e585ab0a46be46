Runs
====

Every layout run is a row of ``flow_runs.csv``: the stage it reached, worst and total setup slack at SS, hold slack, global-route overflow, router violations and cell area. Runs that decided something have a record of their own.

.. csv-table:: Layout runs
   :file: flow_runs.csv
   :header-rows: 1

==============================  ===========================================================
Record                          Decision
==============================  ===========================================================
``flow_slice_first_place.rst``  first full-size slice, outline and first crossbar paths
``slice_place_density.rst``     density limits under the notch close the slice's timing
``spine_first_place.rst``       first top, turn heights from strap vias
``spine_second_place.rst``      taller turns, wider stacked channels
``spine_nested_turns.rst``      turn registers on their own lane's loop
==============================  ===========================================================

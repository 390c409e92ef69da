Runs
====

One row per run of the flow that decided something. Slack figures are at the
slow corner in func_64g unless the record says otherwise. Each run that
decided something has a short record beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record

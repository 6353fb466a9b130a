r08: the top placed against the routed partition's views
========================================================

With the views of the routed partition (r07) in place of the placed one's, the top's placement
read -109.2 ps at SS (TNS -1,859 ps), against +23.1 ps on the views of r03 with the placement
scripts of commit 2c78242 and -18.1 ps with the later ones. The floorplan check passed all
47,600 items, the controller's pin order included.

.. list-table::
   :header-rows: 1

   * - endpoint
     - slack (ps)
     - path
   * - ``g_ingress[3].u_ingress.lnk_credit``
     - -109.2
     - a key register of channel 3, the merge's compares (about 500 ps of AO332/OA331 chains),
       the pop, then the credit grant
   * - ``u_merge.take``
     - -72.9
     - key register of channel 0 through the compares to the registered pop
   * - ``g_ingress[3].u_ingress.ram_count[1]``
     - -68.6
     - the pop into the queue count

Diagnosis. The pick now spans the band: the ingress blocks sit above their partitions, up to
about 190 um from the merge, and the compares reach the pop at about 630 ps. Two consumers still
take the pop in the same cycle, the credit grant and the queue count, where a registered pop
would serve: a credit granted a cycle later costs nothing, because the 8-word queue covers a
round trip of seven cycles.

Not done in this session: granting credits from the registered pop, and a placement region that
keeps the ingress blocks' key registers next to the merge. The top therefore misses the
placement target of about -36 ps in this run.

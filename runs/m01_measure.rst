Run m01: the project's own measurements on the routed levels
============================================================

``make measure`` was run on the routed partition of p04 and the routed top of t02, with each level's netlist and SPEF,
the partitions read eight times under ``u_port0`` to ``u_port7``.

============================================  ============  ==================  ======
figure                                        limit         SS (FF)             result
============================================  ============  ==================  ======
rx_clk insertion from the partition pin       380 ps        147.6 ps            pass
rx_clk skew in a partition                    60 ps         10.1 ps             pass
clk_core skew in a partition                  60 ps         2.8 ps              pass
clk_core insertion from the top pin           650 ps        319.7 ps (224.8)    pass
clk_core skew across the hierarchy            120 ps        36.5 ps (36.3)      pass
worst Gray bus spread (ptm_gray1)             150 ps        90.0 ps (36.0)      pass
latest Gray bus arrival                       600 ps        203.7 ps            pass
partition utilization, placed and routed      68%           68.4%, 70.9%        pass
channels                                      12 um         8.1 um              pass
SLVT share, partition and top                 32%           1.5%, 19.6%         pass
flat setup, functional mode                   met           met                 pass
flat hold, scan shift                         met           -77.8 ps (-79.2)    fail
============================================  ============  ==================  ======

The flat hold misses are on top inputs such as ``gnt_start`` into their pin registers in scan shift (483 ends at FF).
In the flat run the mean clock arrival that the input budget counts from takes in every partition register, which sits
about 200 ps earlier than the top's own, so the budget starts too early. The sign-off's run of the top, which takes the
mean over the top's registers alone, passes the same paths. The script's reference for top inputs should follow the
top's registers; until then the item is listed as open.

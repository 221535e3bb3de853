EQUIV_THREADS ?= 3
EQUIV_BUDGET_S ?= 1800
EQUIV_MEMORY_GB ?= 8

# reference from the rtl, one flat module of word-level cells without the outputs that scan stitching fills in
# $(call EQUIV_REFERENCE,top,libraries,black boxes,removed outputs,sources,file)
EQUIV_REFERENCE = $(SYNTH) ref --top $(1) --threads $(EQUIV_THREADS) $(addprefix --lib ,$(2)) $(addprefix --blackbox ,$(3)) \
  $(addprefix --remove-port ,$(4)) --findings $(6).findings -o $(6) $(5) > $(6).log 2>&1 \
  || { tail -n 20 $(6).log; exit 1; }

# the netlist of a database, written by the router
EQUIV_EXPORT_RUN = $(PNR) -exit -no_splash -threads $(EQUIV_THREADS)

# the checker's job and run; the job's inputs lie one folder below the folder it runs in
EQUIV_JOB = $(PYTHON) $(TOOLS_DIR)/equiv_job.py write --threads $(EQUIV_THREADS) --budget $(EQUIV_BUDGET_S) \
  --memory $(EQUIV_MEMORY_GB)
EQUIV_RUN = $(PYTHON) $(TOOLS_DIR)/equiv_job.py run --checker $(EQUIV)

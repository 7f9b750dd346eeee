# POWER PROBE RUN
# The tree's workload run on its own RTL with the power probe bound into the top level, as the sign-off's
# bench runs it (its plusargs and the first clock's period from the tree's design file). Included after
# flow/power.mk, whose folders hold inputs.sh with the tree and its design file.
POWER_THREADS ?= 1
POWER_SIM = $(SIM) sim --seed 1 --threads $(POWER_THREADS) --build-threads $(POWER_THREADS)

$(POWER_FOLDERS:=/probe.log): %/probe.log: scripts/power_probe.sv %/inputs.sh
	. $*/inputs.sh && $(PYTHON) -c "import json, os; tree = os.environ['POWER_TREE']; \
	    d = json.load(open(os.environ['POWER_DESIGN'])); \
	    at = lambda path: path if path.startswith('/') else tree + '/' + path; \
	    lines = ['-v $(CELL_PRIMITIVES)', '-v $(CELL_SEQUENTIAL)', '-v $(CELL_SIMPLE)', at('$(MACRO_MODEL)')]; \
	    lines += [at(path) for path in d['files']] + ['-I ' + at(path) for path in d['bench']['inc']]; \
	    lines += [at(path) for path in d['bench']['files']] + ['$(abspath scripts/power_probe.sv)']; \
	    open('$(abspath $*)/probe.f', 'w').write('\n'.join(lines) + '\n'); \
	    run = next(entry for entry in d['bench']['plusargs'] if 'test=workload' in entry); \
	    open('$(abspath $*)/probe.args', 'w').write(run + ' +period_ns=%g\n' % d['clocks'][0]['period_ns']); \
	    open('$(abspath $*)/probe.top', 'w').write(d['bench']['top'] + '\n')"
	cd $* && $(POWER_SIM) -f probe.f --top $$(cat probe.top) $$(cat probe.args) > probe.run.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] || [ "$$(tail -1 probe.run.log)" != "BENCH PASS" ]; then \
	    echo "power probe: the workload run failed (exit $$status), log $*/probe.run.log"; exit 1; fi
	mv $*/probe.run.log $@

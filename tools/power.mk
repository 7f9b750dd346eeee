# POWER PROBE RUN
# The 2.1 bench's workload run on the 2.1 RTL with the power probe bound into the top level, as the
# sign-off's bench runs it (its plusargs and the first clock's period from the release's design file).
# Included after flow/power.mk, whose variables name the release tree and the output folder.
POWER_THREADS ?= 1
POWER_SIM = $(SIM) sim --seed 1 --threads $(POWER_THREADS) --build-threads $(POWER_THREADS)

$(POWER_DIR)/probe.log: scripts/power_probe.sv $(POWER_DIR)/release.txt
	$(PYTHON) -c "import json; tree = '$(abspath $(RELEASE_2_1_TREE))'; d = json.load(open(tree + '/build/eco/design.json')); \
	    at = lambda path: path if path.startswith('/') else tree + '/' + path; \
	    lines = ['-v $(CELL_PRIMITIVES)', '-v $(CELL_SEQUENTIAL)', at('$(MACRO_MODEL)')]; \
	    lines += [at(path) for path in d['files']] + ['-I ' + at(path) for path in d['bench']['inc']]; \
	    lines += [at(path) for path in d['bench']['files']] + ['$(abspath scripts/power_probe.sv)']; \
	    open('$(abspath $(POWER_DIR))/probe.f', 'w').write('\n'.join(lines) + '\n'); \
	    run = next(entry for entry in d['bench']['plusargs'] if 'test=workload' in entry); \
	    open('$(abspath $(POWER_DIR))/probe.args', 'w').write(run + ' +period_ns=%g\n' % d['clocks'][0]['period_ns'])"
	cd $(POWER_DIR) && $(POWER_SIM) -f probe.f --top $$($(PYTHON) -c "import json; \
	    print(json.load(open('$(abspath $(RELEASE_2_1_TREE))/build/eco/design.json'))['bench']['top'])") \
	    $$(cat probe.args) > probe.run.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] || [ "$$(tail -1 probe.run.log)" != "BENCH PASS" ]; then \
	    echo "power probe: the workload run failed (exit $$status), log $(POWER_DIR)/probe.run.log"; exit 1; fi
	mv $(POWER_DIR)/probe.run.log $@

# unit benches of the ECO, run in the patched copy; each planted fault of
# eco/eco1/faults is applied to its own copy of it and must fail the bench of
# the unit that it changes
ECO1_FAULTS = $(sort $(wildcard eco/eco1/faults/*.patch))

# the last blocks of each decode in which the correlator's decoder signals its end
ECO1_ENDING = --ending-blocks 3000

.PHONY: eco1-unit eco1-faults

eco1-unit: eco1-src
	cd $(ECO1_SRC) && sh tests/unit/host/run.sh
	mkdir -p $(ECO1_SRC)/build/corr
	cd $(ECO1_SRC) && sh tests/unit/corr/run.sh
	cd $(ECO1_SRC) && sh tests/unit/corr/run.sh --plan 5:0:2,5:6000:2,9:12000:2 --decode-blocks 6600 --pend-timeout 2000 \
	    --blocks 16000 --restart "" --new-thresholds 20000:77:64
	cd $(ECO1_SRC) && sh tests/unit/corr/run.sh $(ECO1_ENDING)
	cd $(ECO1_SRC) && sh tests/unit/dec/run.sh

# a fault that the bench passes, or that breaks the build, is not caught
eco1-faults: eco1-src
	@for patch in $(ECO1_FAULTS); do \
	    name=$$(basename $$patch .patch); \
	    copy=$(ECO1)/faults/$$name; \
	    rm -rf $$copy; \
	    mkdir -p $$copy/build/corr; \
	    cp -r $(ECO1_SRC)/rtl $(ECO1_SRC)/tests $(ECO1_SRC)/model $$copy/; \
	    if [ -d $(ECO1_SRC)/build/dec/unit ]; then mkdir -p $$copy/build/dec && cp -r $(ECO1_SRC)/build/dec/unit $$copy/build/dec/; fi; \
	    patch -d $$copy -p1 -s --no-backup-if-mismatch < $$patch || { echo "eco1-faults: $$patch does not apply"; exit 1; }; \
	    rm -rf $$copy/build/dec/unit/obj; \
	    if grep -q '^+++ b/rtl/corr_' $$patch; then \
	        if sh $$copy/tests/unit/corr/run.sh $(ECO1_ENDING) > $$copy/run.log 2>&1; then \
	            echo "eco1-faults: $$name passed the correlator bench"; exit 1; \
	        fi; \
	        grep -q "^ERROR event" $$copy/run.log || { echo "eco1-faults: $$name did not run"; tail -n 5 $$copy/run.log; exit 1; }; \
	        echo "eco1-faults: $$name caught by the correlator bench, $$(grep -c '^ERROR' $$copy/run.log) errors"; \
	    else \
	        if sh $$copy/tests/unit/dec/run.sh 'quality_*' > $$copy/run.log 2>&1; then \
	            echo "eco1-faults: $$name passed the quality runs"; exit 1; \
	        fi; \
	        grep -q "^FAIL quality" $$copy/run.log || { echo "eco1-faults: $$name did not run"; tail -n 5 $$copy/run.log; exit 1; }; \
	        echo "eco1-faults: $$name caught by $$(sed -n 's/^FAIL \(quality[^ ]*\).*/\1/p' $$copy/run.log | tr '\n' ' ')"; \
	    fi; \
	done

# Proofs of the surviving mutants

FORMAL_BUILD := build/formal
MUTANT_RTL := rtl
FORMAL_TOOLS := python3 sby yosys yosys-abc yosys-smtbmc z3
FORMAL_JOBS := bank_read:queue bank_read:operand holdoff:state holdoff:count

.PHONY: mutant-proofs

# Run every proof, which must pass, and its bad input, which must fail
# Hold Yosys to one thread, because it otherwise starts one for each core.
# The jobs find the sources and the derived copies through the environment.
mutant-proofs: export YOSYS_MAX_THREADS := 1
mutant-proofs: export FORMAL_RTL := $(MUTANT_RTL)
mutant-proofs: export FORMAL_COPIES := $(FORMAL_BUILD)/rtl
mutant-proofs:
	@for tool in $(FORMAL_TOOLS); do \
	    command -v $$tool > /dev/null || { echo "mutant-proofs: FAIL, $$tool is not installed"; exit 1; }; \
	done
	@yosys -q -p 'help read_slang' > /dev/null 2>&1 \
	    || { echo "mutant-proofs: FAIL, yosys has no read_slang front end"; exit 1; }
	python3 tests/formal/derive_rtl.py --queue $(MUTANT_RTL)/isq_queue.sv --out $(FORMAL_BUILD)/rtl
	@misses=""; \
	for job in $(FORMAL_JOBS); do \
	    file=$${job%%:*}; \
	    for task in $${job#*:} $${job#*:}_bad; do \
	        case $$task in *_bad) expected=FAIL ;; *) expected=PASS ;; esac; \
	        name=$${file}_$$task; \
	        echo "mutant-proofs: $$file $$task, expecting $$expected"; \
	        start=$$(date +%s); \
	        sby -f -d $(FORMAL_BUILD)/$$name tests/formal/$$file.sby $$task > $(FORMAL_BUILD)/$$name.log 2>&1; \
	        code=$$?; \
	        seconds=$$(( $$(date +%s) - start )); \
	        read status rest < $(FORMAL_BUILD)/$$name/status 2> /dev/null || status=NONE; \
	        if [ $$code -eq 0 ] && [ "$$status" = $$expected ]; then \
	            echo "mutant-proofs: $$file $$task, $$status as expected in $$seconds s"; \
	        else \
	            echo "mutant-proofs: $$file $$task, MISS: $$status, exit $$code, see $(FORMAL_BUILD)/$$name.log"; \
	            misses="$$misses $$file:$$task"; \
	        fi; \
	    done; \
	done; \
	if [ -n "$$misses" ]; then echo "mutant-proofs: FAIL$$misses"; exit 1; fi; \
	echo "mutant-proofs: PASS, every proof passed and every bad input failed"

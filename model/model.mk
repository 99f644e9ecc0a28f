# Murphi models

MODEL_DIR := $(BUILD)/model
MODEL_SECONDS := 300
RUMUR_FLAGS := --threads 4 --deadlock-detection stuck --colour off \
  --pack-state off --set-capacity 268435456
MODEL_CFLAGS := -std=c11 -O2 -mcx16

# name:model:settings:message that the check must report (spaces as _)
MODEL_CHECKS := \
  messages:messages:: \
  pipeline:pipeline::

MODEL_FAULTS := \
  record-before-issue:messages:RECORD_AFTER_ISSUE=false:read_returns_data_other_than_the_latest_write \
  fill-before-output:messages:DRAIN_OUTPUT=false:read_returns_data_other_than_the_latest_write \
  no-bank-hold:pipeline:SAME_BANK_HOLD=false,WRITE_BACK_FIRST=false:ownership_bit_lost \
  stall-before-write-back:pipeline:WRITE_BACK_FIRST=false:ownership_bit_lost \
  no-reservation:pipeline:RESERVE_BEFORE_RELEASE=false:redirect_passes_an_older_waiting_redirect \
  no-reservation-order:pipeline:RESERVE_BEFORE_RELEASE=false,CHECK_REDIRECT_ORDER=false:pieces_of_one_chunk_leave_out_of_order \
  no-arrival-order:pipeline:ARRIVAL_ORDER=false:redirect_passes_an_older_waiting_redirect \
  no-arrival-order-words:pipeline:ARRIVAL_ORDER=false,CHECK_REDIRECT_ORDER=false:redirect_without_a_free_slot_or_word \
  reads-not-matched:pipeline:MATCH_READS=false:pieces_of_one_chunk_leave_out_of_order \
  queue-out-of-order:pipeline:QUEUE_IN_ORDER=false:pieces_of_one_chunk_leave_out_of_order \
  no-wait-credit:pipeline:WAIT_CREDIT=false,WAIT_PLACES=2:pieces_never_leave_the_lookup \
  no-log-drain-hold:pipeline:LOG_DRAIN_HOLD=false:redirect_takes_a_slot_and_a_word_while_the_log_drains \
  drain-kept-when-empty:pipeline:DRAIN_ENDS_WHEN_EMPTY=false:log_drain_never_ends

# Each check runs as: generate, compile, run under the time limit, match
# the verdict. A time-out or a missing verdict counts as a failure.
define MODEL_RUN
passed=0; failed=0; \
for check in $(1); do \
  name=$${check%%:*}; rest=$${check#*:}; \
  source=$${rest%%:*}; rest=$${rest#*:}; \
  settings=$${rest%%:*}; expect=$$(echo "$${rest#*:}" | tr '_' ' '); \
  dir=$(MODEL_DIR)/$$name; mkdir -p $$dir; \
  cp model/$$source.m $$dir/$$source.m; \
  for setting in $$(echo $$settings | tr ',' ' '); do \
    sed -i "s/^  $${setting%%=*}: .*;/  $${setting%%=*}: $${setting#*=};/" $$dir/$$source.m; \
  done; \
  echo "model $$name: generating $$source $$settings"; \
  if ! rumur $(RUMUR_FLAGS) --output $$dir/verifier.c $$dir/$$source.m > $$dir/rumur.log 2>&1 \
     || ! gcc $(MODEL_CFLAGS) -o $$dir/verifier $$dir/verifier.c -lpthread > $$dir/gcc.log 2>&1; then \
    echo "model $$name: FAIL, does not build (see $$dir)"; failed=$$((failed + 1)); continue; \
  fi; \
  echo "model $$name: checking, limit $(MODEL_SECONDS) s"; \
  start=$$(date +%s); \
  timeout $(MODEL_SECONDS) $$dir/verifier > $$dir/run.log 2>&1; status=$$?; \
  seconds=$$(( $$(date +%s) - start )); \
  states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $$dir/run.log | tail -1); \
  if [ $$status -eq 124 ]; then \
    echo "model $$name: FAIL, time-out after $$seconds s"; failed=$$((failed + 1)); \
  elif [ -z "$$expect" ] && [ $$status -eq 0 ] && grep -q 'No error found' $$dir/run.log; then \
    echo "model $$name: PASS, $$states, $$seconds s"; passed=$$((passed + 1)); \
  elif [ -n "$$expect" ] && grep -qF "$$expect" $$dir/run.log; then \
    echo "model $$name: PASS, reports '$$expect', $$states, $$seconds s"; passed=$$((passed + 1)); \
  else \
    echo "model $$name: FAIL, $$(grep -A2 'error trace for' $$dir/run.log | tail -1 | sed 's/^[[:space:]]*//'), $$states, $$seconds s"; \
    failed=$$((failed + 1)); \
  fi; \
done; \
echo "$$passed passed, $$failed failed"; \
test $$failed -eq 0
endef

.PHONY: model model-faults
model:
	@$(call MODEL_RUN,$(MODEL_CHECKS))

model-faults:
	@$(call MODEL_RUN,$(MODEL_FAULTS))

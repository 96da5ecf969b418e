MODEL_BUILD := build/murphi
MODEL_THREADS := 2
MODEL_TIME_LIMIT := 300

# one verifier run: name, model, sed edit of the model, assertion the run must
# fail with (empty when the run must pass)
define model_check
	sed -e '$(3)' murphi/$(2).m > $(MODEL_BUILD)/$(1).m
	@if [ -n '$(3)' ] && cmp -s murphi/$(2).m $(MODEL_BUILD)/$(1).m; then \
	  echo "model $(1): the edit matched nothing in murphi/$(2).m" >&2; exit 1; fi
	rumur --quiet --colour off --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	$(CC) -O2 -mcx16 -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	@status=0; \
	timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$(1) \
	  > $(MODEL_BUILD)/$(1).log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then \
	  echo "model $(1): FAIL, over $(MODEL_TIME_LIMIT) s" >&2; exit 1; \
	elif [ -z '$(4)' ]; then \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$(1).log; then \
	    echo "model $(1): FAIL, see $(MODEL_BUILD)/$(1).log" >&2; exit 1; fi; \
	  echo "model $(1): pass, $$(grep -o '[0-9]* states' $(MODEL_BUILD)/$(1).log | tail -1)"; \
	else \
	  if [ $$status -eq 0 ] || ! grep -q 'failed: .*: $(4)$$' $(MODEL_BUILD)/$(1).log; then \
	    echo "model $(1): FAIL, expected '$(4)', see $(MODEL_BUILD)/$(1).log" >&2; exit 1; fi; \
	  echo "model $(1): fails as expected with '$(4)'"; \
	fi
endef

.PHONY: model
model:
	@command -v rumur > /dev/null 2>&1 || { \
	  echo "make model needs the Murphi model checker rumur (apt-get install rumur)" >&2; exit 1; }
	@mkdir -p $(MODEL_BUILD)

	$(call model_check,messages,messages,,)
	$(call model_check,messages_overlap,messages,s/^  HOLD_LINE_IN_FLIGHT : true;/  HOLD_LINE_IN_FLIGHT : false;/,second lock on a locked line)
	$(call model_check,messages_key_load,messages,s/^  KEY_PACKET_WAITS : true;/  KEY_PACKET_WAITS : false;/,key load with a line of that key in flight)
	$(call model_check,messages_two_keys,messages,s/^  KEY_PACKET_WAITS : true;/  KEY_PACKET_WAITS : false;/; /key load with a line of that key in flight/d,line hashed under two keys)
	$(call model_check,messages_region,messages,s/^  REGION_PACKET_WAITS : true;/  REGION_PACKET_WAITS : false;/,region changed with a line in flight)
	$(call model_check,messages_late_commit,messages,s/^  SCHEDULER_DISCARDS_LATE : true;/  SCHEDULER_DISCARDS_LATE : false;/,write-back committed over a later host write)
	$(call model_check,messages_credit,messages,s/^  CREDIT_READY_MAX : 1;/  CREDIT_READY_MAX : 2;/,credit count overflow)

	$(call model_check,pipeline,pipeline,,)
	$(call model_check,pipeline_admission,pipeline,s/^  ADMISSION_RUN : false;/  ADMISSION_RUN : true;/,)
	$(call model_check,pipeline_arrival_order,pipeline,s/^  OLDEST_FIRST : true;/  OLDEST_FIRST : false;/,release after the lock timeout)
	$(call model_check,pipeline_late_abandon,pipeline,s/- 2 \* (RELEASE_STALL + 1);/- 2 * (RELEASE_STALL + 1) + 1;/,release after the lock timeout)
	$(call model_check,pipeline_abandon_offered,pipeline,s/^  ABANDON_ON_OFFER : true;/  ABANDON_ON_OFFER : false;/,offered write-back withdrawn)
	$(call model_check,pipeline_clean_limit,pipeline,s/^  CLEAN_LIMIT : 8;/  CLEAN_LIMIT : 6;/,clean release offered late)

# unit testbenches
OWN_TESTS_DIR = $(BUILD_DIR)/own_tests

LEAF_QUEUE_RTL = rtl/slice_leaf_queue.v rtl/slice_pick.v rtl/slice_lowest.v rtl/clock_gate.v \
  tb/models/ICGx1_ASAP7_75t_R.v
MISS_CAM_RTL = rtl/top_miss_cam.v rtl/top_fill_table.v rtl/top_round_robin.v rtl/top_encode.v \
  rtl/top_lowest_one.v rtl/clock_gate.v tb/models/ICGx1_ASAP7_75t_R.v
DELIVERY_RTL = rtl/slice_return.v rtl/slice_first.v rtl/slice_lowest.v rtl/clock_gate.v tb/models/ICGx1_ASAP7_75t_R.v
CREDITS_RTL = $(wildcard rtl/*.v) $(wildcard tb/models/*.v)

# run a bench in the simulator: bench, run name, sources, plusargs
define own_test_run
	@mkdir -p $(OWN_TESTS_DIR)/$(1)
	@timeout 120 $(SIM) $(SIM_TOP) $(1)_tb +incdir+rtl tests/$(1)_tb.sv $(3) $(4) \
	  > $(OWN_TESTS_DIR)/$(1)/$(2).out 2>&1; true
endef

# a bench on the design must end in its PASS line, with no FAIL line
define own_test_pass
	@grep -v 'warning:' $(OWN_TESTS_DIR)/$(1)/design.out | tail -40
	@! grep -q '^FAIL' $(OWN_TESTS_DIR)/$(1)/design.out
	@grep -qx '$(2) PASS' $(OWN_TESTS_DIR)/$(1)/design.out
endef

# a fault copy: bench, fault, RTL file, sources, expected FAIL text
# The copy is the RTL file edited by tests/cases/faults/<fault>.sed, and it
# must fail with a FAIL line that contains the expected text.
define own_fault
	@mkdir -p $(OWN_TESTS_DIR)/$(1)/$(2).rtl
	@sed -f tests/cases/faults/$(2).sed $(3) > $(OWN_TESTS_DIR)/$(1)/$(2).rtl/$(notdir $(3))
	@! cmp -s $(3) $(OWN_TESTS_DIR)/$(1)/$(2).rtl/$(notdir $(3)) \
	  || { echo "$(1): $(2).sed changes nothing in $(3)"; exit 1; }
	$(call own_test_run,$(1),$(2),$(filter-out $(3),$(4)) $(OWN_TESTS_DIR)/$(1)/$(2).rtl/$(notdir $(3)))
	@grep -q '^FAIL.*$(5)' $(OWN_TESTS_DIR)/$(1)/$(2).out \
	  || { tail -5 $(OWN_TESTS_DIR)/$(1)/$(2).out; echo "$(1): the $(2) copy did not fail with '$(5)'"; exit 1; }
	@echo "$(1): the $(2) copy fails as it should: $$(grep -m 1 '^FAIL.*$(5)' $(OWN_TESTS_DIR)/$(1)/$(2).out)"
endef

own-test-leaf-queue:
	$(call own_test_run,leaf_queue,design,$(LEAF_QUEUE_RTL))
	$(call own_test_pass,leaf_queue,LEAF QUEUE)

own-test-miss-cam:
	$(call own_test_run,miss_cam,design,$(MISS_CAM_RTL))
	$(call own_test_pass,miss_cam,MISS CAM)

own-test-delivery:
	$(call own_test_run,delivery,design,$(DELIVERY_RTL))
	$(call own_test_pass,delivery,DELIVERY)

# a bench with several runs: bench, run name, PASS line
define own_test_case_pass
	@grep -v 'warning:' $(OWN_TESTS_DIR)/$(1)/$(2).out | tail -40
	@! grep -q '^FAIL' $(OWN_TESTS_DIR)/$(1)/$(2).out
	@grep -qx '$(3) PASS' $(OWN_TESTS_DIR)/$(1)/$(2).out
endef

own-test-credits-starve:
	$(call own_test_run,credits,starve,$(CREDITS_RTL),+case=starve)
	$(call own_test_case_pass,credits,starve,CREDITS STARVE)

own-test-credits-invalidate:
	$(call own_test_run,credits,invalidate,$(CREDITS_RTL),+case=invalidate)
	$(call own_test_case_pass,credits,invalidate,CREDITS INVALIDATE)

own-test-credits-error:
	$(call own_test_run,credits,error,$(CREDITS_RTL),+case=error)
	$(call own_test_case_pass,credits,error,CREDITS ERROR)

own-test-credits: own-test-credits-starve own-test-credits-invalidate own-test-credits-error

own-faults-leaf-queue:
	$(call own_fault,leaf_queue,leaf_offset,rtl/slice_leaf_queue.v,$(LEAF_QUEUE_RTL),expected ray)
	$(call own_fault,leaf_queue,leaf_front_late,rtl/slice_leaf_queue.v,$(LEAF_QUEUE_RTL),first leaf in cycle)

own-faults-miss-cam:
	$(call own_fault,miss_cam,cam_bypass,rtl/top_miss_cam.v,$(MISS_CAM_RTL),allocates entry [0-9]* while entry)
	$(call own_fault,miss_cam,cam_bypass_last,rtl/top_miss_cam.v,$(MISS_CAM_RTL),allocates entry [0-9]* while entry)
	$(call own_fault,miss_cam,cam_hold,rtl/top_miss_cam.v,$(MISS_CAM_RTL),joins free entry)

# The order of a wait answer before its dlv_valid is asserted on the
# stimulus, so the run that breaks it once must trip the assertion.
own-faults-delivery:
	$(call own_fault,delivery,delivery_previous,rtl/slice_return.v,$(DELIVERY_RTL),second delivery to slot)
	$(call own_fault,delivery,delivery_unqualified,rtl/slice_return.v,$(DELIVERY_RTL),with no hit or delivery)
	$(call own_test_run,delivery,early_wait,$(DELIVERY_RTL),+early_wait)
	@grep -q '^FAIL.*stimulus: dlv_valid' $(OWN_TESTS_DIR)/delivery/early_wait.out \
	  || { tail -5 $(OWN_TESTS_DIR)/delivery/early_wait.out; echo "delivery: the early wait did not trip the assertion"; exit 1; }
	@echo "delivery: the early wait trips the assertion: $$(grep -m 1 '^FAIL.*stimulus' $(OWN_TESTS_DIR)/delivery/early_wait.out)"

# a fault copy of a case of the credits bench: case, fault, RTL file,
# expected FAIL text
define credits_fault
	@mkdir -p $(OWN_TESTS_DIR)/credits/$(2).rtl
	@sed -f tests/cases/faults/$(2).sed $(3) > $(OWN_TESTS_DIR)/credits/$(2).rtl/$(notdir $(3))
	@! cmp -s $(3) $(OWN_TESTS_DIR)/credits/$(2).rtl/$(notdir $(3)) \
	  || { echo "credits: $(2).sed changes nothing in $(3)"; exit 1; }
	$(call own_test_run,credits,$(1)_$(2),$(filter-out $(3),$(CREDITS_RTL)) $(OWN_TESTS_DIR)/credits/$(2).rtl/$(notdir $(3)),+case=$(1))
	@grep -q '^FAIL.*$(4)' $(OWN_TESTS_DIR)/credits/$(1)_$(2).out \
	  || { tail -5 $(OWN_TESTS_DIR)/credits/$(1)_$(2).out; echo "credits: $(1) with $(2) did not fail with '$(4)'"; exit 1; }
	@echo "credits: $(1) with $(2) fails as it should: $$(grep -m 1 '^FAIL.*$(4)' $(OWN_TESTS_DIR)/credits/$(1)_$(2).out)"
endef

# The cases fail with the delivery-credit rule put back as it was before the
# repair: a delivery credit only from a spare node-line credit, and an error
# answer that keeps its credits.
own-faults-credits:
	$(call credits_fault,starve,credits_spare,rtl/slice_requests.v,got no node line within)
	$(call credits_fault,invalidate,credits_spare,rtl/slice_requests.v,CONTROL bit 1 still reads 1)
	$(call credits_fault,error,credits_error_kept,rtl/slice_requests.v,no AR for its root line)

own-tests: own-test-leaf-queue own-test-miss-cam own-test-delivery own-test-credits
own-tests-faults: own-faults-leaf-queue own-faults-miss-cam own-faults-delivery own-faults-credits

.PHONY: own-tests own-tests-faults own-test-leaf-queue own-test-miss-cam own-test-delivery \
  own-faults-leaf-queue own-faults-miss-cam own-faults-delivery \
  own-test-credits own-test-credits-starve own-test-credits-invalidate own-test-credits-error own-faults-credits

# Murphi models

MURPHI_DIR   := model/murphi
MURPHI_CHECK := sh $(MURPHI_DIR)/check.sh

# the pipeline model runs once for the context and once for the tracker
MURPHI_TRACKER := -e 's/^  CHECK_CONTEXT : true;/  CHECK_CONTEXT : false;/'

.PHONY: model model-checks model-faults

model: model-checks model-faults

model-checks:
	$(MURPHI_CHECK) messages $(MURPHI_DIR)/messages.m pass
	$(MURPHI_CHECK) pipeline_context $(MURPHI_DIR)/pipeline.m pass
	$(MURPHI_CHECK) pipeline_tracker $(MURPHI_DIR)/pipeline.m pass $(MURPHI_TRACKER)

# Each run breaks one rule, or keeps it as first planned, and must be caught
# by the check named.
model-faults:
	$(MURPHI_CHECK) messages_current_bit $(MURPHI_DIR)/messages.m \
	  "segment dropped against arrival order" \
	  -e 's/^  FAULT_CURRENT_BIT : false;/  FAULT_CURRENT_BIT : true;/'
	$(MURPHI_CHECK) pipeline_no_forward $(MURPHI_DIR)/pipeline.m \
	  "segment starts from the wrong state" \
	  -e 's/^  FAULT_NO_FORWARD : false;/  FAULT_NO_FORWARD : true;/'
	$(MURPHI_CHECK) pipeline_no_cancel $(MURPHI_DIR)/pipeline.m \
	  "write-back of a cancelled segment lands" \
	  -e 's/^  FAULT_NO_CANCEL  : false;/  FAULT_NO_CANCEL  : true;/'
	$(MURPHI_CHECK) pipeline_planned_write_order $(MURPHI_DIR)/pipeline.m \
	  "segment starts from the wrong state" \
	  -e 's/^  PLANNED_WRITE_ORDER : false;/  PLANNED_WRITE_ORDER : true;/'
	$(MURPHI_CHECK) pipeline_planned_tracker $(MURPHI_DIR)/pipeline.m \
	  "tracker SRAM read and written in one cycle" $(MURPHI_TRACKER) \
	  -e 's/^  PLANNED_TRACKER     : false;/  PLANNED_TRACKER     : true;/'
	$(MURPHI_CHECK) pipeline_no_gap $(MURPHI_DIR)/pipeline.m \
	  "tracker write buffer overflow" $(MURPHI_TRACKER) \
	  -e 's/^  GAP : 1;/  GAP : 0;/'

# PICTURE BY UNIT
.PHONY: final-units
final-units: $(BUILD)/final_units.png

$(BUILD)/final_units.png: flow/unit_image.py $(BUILD)/final.odb
	mkdir -p $(BUILD)/logs
	UNITS_DB=$(BUILD)/final.odb UNITS_IMAGE=$@ openroad -python -no_splash -exit flow/unit_image.py \
	  > $(BUILD)/logs/final_units.log 2>&1 || (tail -n 20 $(BUILD)/logs/final_units.log; rm -f $@; exit 1)
	sed -n '/^unit /,/^total /p' $(BUILD)/logs/final_units.log

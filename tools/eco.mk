# ECO STAGES
# $(call layout_script,SCRIPT,LOG) runs a layout script of another folder,
# such as an ECO stage, in the environment that the caller sets. It lives
# apart from tools.mk, whose content every layout stage's stamp holds.
layout_script = $(PNR) -exit $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }

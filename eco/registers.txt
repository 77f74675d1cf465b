# Registers whose next state the patch changes: bits 0, 14 and 15 of the
# APB read word (ID bit 0, STATUS bits 14 and 15)
u_apb.read_word[0]$_DFFE_PP_
u_apb.read_word[14]$_DFFE_PP_
u_apb.read_word[15]$_DFFE_PP_

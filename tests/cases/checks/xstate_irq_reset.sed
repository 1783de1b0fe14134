# drop the reset value of reg_irq, so it is unknown until the first interrupt update
/^ *reg_irq <= 1'b0;$/d

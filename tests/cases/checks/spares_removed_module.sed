# an averager module in the middle of its area renamed, so that it no longer counts as a spare
s/u_averager\.spare_02_/u_averager.retired_02_/g
